# Strap layer resistance (PRE_FINAL_REPORT_TCL)
#
# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# them. These are the extraction rules' values, in kilohm per micron.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
