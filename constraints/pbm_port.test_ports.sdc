# Port partition shift budgets

source /opt/signoff/sdc.tcl

# Time every port on test_clk
# The neighbours' registers sit on their own test_clk trees, so each side keeps 40% of the period.
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 4000 -add_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 -add_delay [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 -add_delay [all_outputs]
set_output_delay {*}$outside -min 0 -add_delay [all_outputs]
