# hkc_bank settings

set sdc_file constraints/hkc_bank/func.sdc
set macro_libraries [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

# floorplan
set utilization 0.63
set aspect_ratio [expr {202.0 / 180.0}]
set edge_margin 2.16
set least_band 2.16
set macro_halo 1.08

# power grid and routing
set strap_pitch 5.4
set min_layer M2
set max_layer M6

# placement and repair
# Scan flops and clock gates come only from the flow's own steps.
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFFASRHQN*}

# scan, with the chain counts of the package
set file [open rtl/hkc_pkg.sv]
set package [read $file]
close $file
regexp {SCAN_CORE_CHAINS\s*=\s*(\d+)} $package -> core_chains
regexp {SCAN_RING_CHAINS\s*=\s*(\d+)} $package -> ring_chains
set max_chain_flops 800
