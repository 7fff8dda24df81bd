# Functional mode for the rev B repair

source eco/ife_revb_func.sdc

# Scan enable left free
# Repair skips a net under case analysis, so scan_en is released here to be buffered like any other net, and the
# shift paths from each Q to the next scan input are timed for hold. Sign-off holds it at 0 in this mode.
unset_case_analysis [get_ports scan_en]
