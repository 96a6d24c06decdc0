# Router settings that the layout stages from the clock tree on source

# The router's repairs also cure nets that neighbours couple into (resets,
# macro inputs, wires over macros). No limit asks for that, and at one top
# level it added thousands of buffers, so it is turned off.
set_signoff_parts -noise_cures 0
