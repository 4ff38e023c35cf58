Power grid layers
=================

The planned grid has Metal1 rails, Metal5 stripes and TopMetal1 stripes. Metal5
stripes across the core run in the same direction as the Metal1 rails and blocked
the rails' via stacks to TopMetal1, so the grid generator could not repair every
channel (PDN-0178, PDN-0179). The core grid is now Metal1 rails joined directly to
TopMetal1 stripes (2.2 um wide, 75.6 um pitch), and Metal5 is used only in the
macro grids that cross the SRAMs' Metal4 supply pins. check_power_grid finds both
nets connected. Static IR drop has not been analysed yet.
