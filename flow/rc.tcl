# ---------------------------------------------------------------------------
# rc.tcl : layer resistance and capacitance for estimates
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are routed on M5 and above, not at the platform's average.
set_wire_rc -clock -layer M5
