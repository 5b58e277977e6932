# hkc_bank clock tree

# tree cells
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Aim the tree at 60 ps on register clock pins at SS. Sign-off allows 60 ps
# at the typical corner, which the SS edge covers with room to spare.
set clock_max_slew 60

# Price clock wires on M5, because the platform's default estimate has
# nearly three times its resistance and inflates the tree.
set clock_wire_layer M5

# SRAM clock buffers, one a macro beside its clk pin
set sram_clock_buffer BUFx4_ASAP7_75t_L
