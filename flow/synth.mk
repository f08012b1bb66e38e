# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7270

# The stock ABC script maps for delay and gave slower logic on this kit than
# the area script.
export ABC_AREA = 1
