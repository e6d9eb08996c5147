# OPTIONS OF THE ROUTER'S OWN
# The layout scripts append these to OpenROAD's commands of the same name.

# The tree builder trades skew for slack unless a limit on all skew is given.
set tool_cts_options {-max_skew 0.15}

# The repair on extracted wires stops where a step costs more area than its slack is worth
# by the router's default price, which left lane paths of -0.06 to -0.11 ns behind a weak
# gate on a long net. A higher price of the period lets it finish them.
set tool_final_opt_config {-area_per_period 20}
