# negative test input: the clock alone, so that every port path is unconstrained
set clock_period 1111
source constraints/hn_bank/clock.sdc
