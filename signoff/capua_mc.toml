# Sign-off of the specification's 160 MHz grade: the locked limits of the grade and the
# configuration that both grades share. The modes differ from the other grade's only in the
# core clock's period, which the func mode's constraints take from CORE_PERIOD_NS.
include = ["signoff/capua_mc.limits.toml", "signoff/capua_mc.common.toml"]

# The period for the power run's workload (the common part's [power]).
[vars]
period = "6.250"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/capua_mc_func.sdc"]
vars = { CORE_PERIOD_NS = "6.250" }

[[mode]]
name = "shift"
sdc = ["constraints/capua_mc_shift.sdc"]
