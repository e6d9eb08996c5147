# OPTIONS OF THE ROUTER'S OWN
# The layout scripts append these to OpenROAD's commands of the same name.

# The tree builder trades skew for slack unless a limit on all skew is given.
set tool_cts_options {-max_skew 0.15}
