# A nested list, which the settings reader does not take
set design_name          cc_top
set slice_delay_steps    {ss {24 25} ff 14}
