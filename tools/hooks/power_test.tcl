# The test whose power placement and repairs price besides area, where a level's settings name
# one (power_test_vcd, power_test_scope): laypnr's own command
set_power_test -input_vcd $::power_test_vcd -scope $::power_test_scope
