# a hold uncertainty of 40 ps in place of 8 ps, in both SDC files alike
s/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 40 /
