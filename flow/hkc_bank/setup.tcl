# hkc_bank settings

set sdc_file constraints/hkc_bank/func.sdc
set macro_libraries [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

# floorplan
# The outline was sized at RTL freeze, at 63% utilization of the frozen RTL's
# cells, and it never grows.
set utilization 0.63
set die_width 177.552
set die_height 199.8
set edge_margin 2.16
set least_band 2.16
set macro_halo 1.08

# power grid and routing
# Clock nets keep to M4 and up, clear of the crowded lower layers.
set strap_pitch 5.4
set min_layer M2
set max_layer M6
set clock_min_layer M4
set layer_adjustment 0.25

# placement and repair
# Scan flops and clock gates come only from the flow's own steps.
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFFASRHQN*}

# repair once the tree is built, margins in ps
# The hold margin covers the 4 to 6 ps that the top's flat timing loses
# inside a block, with a few ps for the extraction.
set setup_margin 10
set hold_margin 10

# ECO: one clock buffer a round ahead of a clock gate whose enable misses setup
set gate_skew_cell BUFx2_ASAP7_75t_L
set gate_skew_rounds 3

# Fill the rows with decap cells where they fit and filler cells elsewhere, in
# each threshold voltage, because the filler must match its neighbours' implant.
# Their M1 shapes stay clear of the wires, which start on M2.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# scan, with the chain counts of the package
set file [open rtl/hkc_pkg.sv]
set package [read $file]
close $file
regexp {SCAN_CORE_CHAINS\s*=\s*(\d+)} $package -> core_chains
regexp {SCAN_RING_CHAINS\s*=\s*(\d+)} $package -> ring_chains
set max_chain_flops 800
