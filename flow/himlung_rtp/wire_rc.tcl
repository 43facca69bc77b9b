# ============================================================================
# wire_rc.tcl : top wire estimates from sign-off correlation
# ============================================================================

# Layer and via values stay the platform's; they serve global routing.
source $::env(PLATFORM_DIR)/setRC.tcl

# Per-micron values fitted to sign-off's extraction of the routed top on
# every net of at least 500 um (runs/wire_rc.rst).  The platform's values
# read capacitance 22% low and resistance 2.7 times high on those nets.
# Extraction scales capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, so each corner gets its own value.
set_wire_rc -signal -corner slow -resistance 7.67e-04 -capacitance 2.121e-04
set_wire_rc -signal -corner fast -resistance 7.67e-04 -capacitance 1.666e-04
set_wire_rc -clock  -corner slow -resistance 9.48e-04 -capacitance 1.856e-04
set_wire_rc -clock  -corner fast -resistance 9.48e-04 -capacitance 1.458e-04
