# RELEASE 1.3: SPEED GRADE AT 1.15 GHZ
# Settings of the speed-grade engine, over those of release 1.2, whose core,
# die, pins and clocking it keeps (outline note, section "Release 1.3: speed
# grade").

# PERIOD
# The constraints read the functional period from the environment.
set ::env(CSU_PERIOD_PS) 870
