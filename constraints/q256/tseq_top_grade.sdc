# What the 1.25 GHz grade changes in the derivative's shared constraints, read after them
# The cross-trigger port is a wire to the trigger-distribution block at the far edge of the die,
# which does not get faster with the clock, so the 1.1 GHz grade's 591 ps stay as a time. The
# other ports keep their shares of the period, since their neighbours run on the same clock.
set_input_delay {*}$core_clock -max 591 [get_ports xtr_arm]
set_output_delay {*}$core_clock -max 591 $trigger_outputs
