#!/bin/sh
# ==============================================================================
# eco_retry.sh
# Retries of an ECO round's routing after DRT-1231
# ==============================================================================

retries=$(sed -n 's/^set eco_retries *//p' "$FLOW_DIR/top/eco_settings.tcl")
[ -n "$retries" ] || { echo "eco: no eco_retries in $FLOW_DIR/top/eco_settings.tcl" >&2; exit 1; }
[ -n "$ECO_ROUND" ] || { echo "eco: ECO_ROUND is not set" >&2; exit 1; }
log=$LOGS/7_eco_$ECO_ROUND.log
tried=""
retry=1
while [ "$retry" -le "$retries" ]; do
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        echo "eco: $log has no DRT-1231 stop to retry" >&2
        exit 1
    fi
    case "$tried" in
        *"|$pin|"*)
            echo "eco: DRT-1231 again at $pin after its wires were destroyed" >&2
            exit 1 ;;
    esac
    tried="$tried|$pin|"
    log=$LOGS/7_eco_${ECO_ROUND}_retry$retry.log
    ECO_RETRY_PIN=$pin $OPENROAD "$FLOW_DIR/top/7_eco_route.tcl" > "$log" 2>&1 && exit 0
    retry=$((retry + 1))
done
echo "eco: round $ECO_ROUND still stopped after $retries retries, see $log" >&2
exit 1
