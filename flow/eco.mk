# settings of the ECO stage on the routed database (an input of that stage only, so that a change here does not
# route the design again)

# ECO rounds, each on the last one's result, until one finds nothing to repair. R12 took three (-0.335, -0.094 ns
# at sign-off, then met), but its third left a net without a wire, as did R14's second: a net that an earlier round
# made had no guide; each round now writes its guides for the next. R14's first round went from -1.204 to -0.833
# ns, so four rounds. R23 needed all four (-0.973, -0.665, -0.477, +0.164 ns extracted), so two more are allowed;
# a round that finds nothing to repair ends the stage
export ECO_ROUNDS ?= 6
# setup margin of the ECO's timing repair: the repair times the nets it changes without wires (EST-0027) and read
# +0.052 ns after R14's first round, which extraction then read as -0.833 ns
export ECO_SETUP_MARGIN ?= 0.2
# electrical limits: a round repairs until every slew and capacitance is this share inside its limit, and its
# repair aims further in, since it times the nets it changes without wires
export ECO_ELECTRICAL_MARGIN ?= 0.10
export ECO_REPAIR_MARGIN ?= 15
