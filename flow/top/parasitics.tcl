# Wire estimates before routing

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's averages suit short nets on M2 and M3. The top's buses run
# for hundreds of microns on M4 to M7, so their estimate uses M4 and M5, and
# the clock's uses M5.
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
