# Timing repair option of the place-and-route tool, sourced before each repair.
# Without it the repair after the clock tree keeps working on the ends that no
# sizing can close (the DDR eye and spi_miso) and stops short of the rest.
set_opt_config -close_reachable 1
