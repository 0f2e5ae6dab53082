# Power grid of release 1.3: M1 and M2 rails, M5 and M6 straps, M7 risers, a dense M8 and M9 mesh
# that carries the block's supply pins on M9, and a grid of their own over the banks

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. M6 is the only horizontal signal layer over the banks, so its straps are
# half as dense as those on M5. M8 and M9 carry no signals and take over a quarter of their layer.
# The M9 pair pitch of 14.4 um puts a strap of the right rail under each bump of the 21.6 um array.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 5.2 -pitch 14.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing of the
# rule deck, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid. A bank draws about 6 mW (its Liberty power and the 3.0 mW of its array), four times the
# logic's density, so its M4 rails meet M5 straps every 2.16 um, and two M7 risers over every bank
# join the core's M6 and M8.
# The core's M5 and M7 straps stop at the bank halo; its M6 straps cross the banks. The top halo is
# 0.9 um, not 1.0 um: with 1.0 um the core's VDD M5 straps started above the VDD rail of the first
# row over the banks, which then had no via up for up to 43.2 um and carried the worst drop of 1.2.
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $bank_masters [$master getName]] < 0} {
    lappend bank_masters [$master getName]
  }
}
define_pdn_grid -name banks -macro -cells $bank_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 0.9}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.24 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.224 -pitch 8.36 -offset 2.0

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
