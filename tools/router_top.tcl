# Router settings of the top

# The router's crosstalk repair is off at the top. No top signal runs over
# a tile: the tile abstract closes M1 to M6 and routing blockages close M7
# between the grid's straps (tile_blockage.tcl). The nearest top wires pass
# the tiles' M3 pins end-on, with no parallel run (make tile-exposure), a
# coupling under 0.004 fF a pin. With the blockages in place the repair
# still buffered 7,485 nets with 9,307 buffers, so it answers no coupling
# to the tiles, and its chains of up to 30 buffers cost the top its setup
# slack.
set_signoff_parts -noise_cures 0
