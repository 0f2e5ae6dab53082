# txbf layout constraints: the func mode with scan_en left free, so that repair in the flow also
# sees the scan enable tree (slew and load) and the shift paths (hold). Sign-off holds scan_en low in
# its func mode and leaves it free in its shift mode.
source $::env(TXBF_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# scan_en stays low while the core runs at speed, and rises and falls only around the shift and
# capture cycles of a scan test at 100 MHz. Sign-off's shift mode times those paths, setup and hold at
# SS and FF, from the 3,000 ps tester budget to every SE pin, clock gate test pin and bank gate. At the
# func period they would only draw repair.
set_false_path -from [get_ports scan_en]
