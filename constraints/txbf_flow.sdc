# txbf layout constraints: the func mode with scan_en left free, so that repair in the flow also
# sees the scan enable tree (slew and load) and the shift paths (hold). Sign-off's modes fix
# scan_en by case analysis instead.
source $::env(TXBF_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, never while the core runs at speed, and the
# shift mode times it at its own period; at the func period its paths would only draw repair.
set_false_path -from [get_ports scan_en]
