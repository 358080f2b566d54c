# Falakro-AGG-2K flow settings of the 1.2 GHz grade, read after the derivative's, which they override

# Routing. The channels between the pairs carry two SRAM pin columns, and the router can reach pins there by V4 on the
# M5 track over the macro, which shorts the pin to a supply stripe where the two are level. The blockages keep those
# vias out. The 1.0625 GHz grade of the derivative leaves them off, since its released layout routed clean without
# them and any V4 blockage moves it.
set sram_stripe_via_blockage 1
