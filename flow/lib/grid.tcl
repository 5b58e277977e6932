# Power grid stage

source flow/lib/common.tcl

read_libraries
read_db $build_dir/scan/$block.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
# M1 and M2 follow the rows, M5 runs north to south over the macros and M6
# east to west, where the top's grid lands on the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 supply bars to the M5 straps over them
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

# Make supply pins of the M6 straps alone
# pdngen would also mark the rail ends at the die edge as pins, where the
# top's own rails could join them.
pdngen -dont_add_pins
set block_db [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M6]
foreach name {VDD VSS} {
  set net [$block_db findNet $name]
  set port [$block_db findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer} {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
