# hkc_top power grid

source flow/lib/common.tcl

read_layouts
read_libraries
read_db $build_dir/scan/$block.odb
set block_db [ord::get_db_block]

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# find the bank row
set row_bottom {}
set row_top {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / [dbu]}]
  set top [expr {double([$box yMax]) / [dbu]}]
  if {$row_bottom eq "" || $bottom < $row_bottom} { set row_bottom $bottom }
  if {$row_top eq "" || $top > $row_top} { set row_top $top }
}

# lay rails in the bands and M9 straps over the whole strip
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_boundary

# lay M8 straps over the bank row only
# M8 stays off the bands, because there the rails reach M9 through stacked vias that an M8 strap of the
# other net would cut.
set m8_count [expr {int(($row_top - $row_bottom - 8.0) / $strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$row_bottom + 4.0}] -number_of_straps $m8_count -extend_to_boundary

# connect rails and straps
# Limit the rail stacks to two cuts a layer, so the landings on M3 to M8 leave most spine tracks free.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# join the banks' M6 supply pins to M9, landing on M7 and M8
# Space the V6 cuts at 78 nm, because the default array breaks the V6 spacing rule.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M6 M9} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
