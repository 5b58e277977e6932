# hkc_top MBIST mode

# Run the functional constraints with mbist_mode held high. The functional tag and slab paths stay timed,
# because mbist_mode only qualifies mbist_start.
set mbist_mode_value 1
source constraints/hkc_top/func.sdc
