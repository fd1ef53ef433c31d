# =============================================================================
# __init__.py
# Congestion-control reference model package
# =============================================================================

from .cc_model import *  # noqa: F401,F403
from .cc_model import __all__  # noqa: F401
