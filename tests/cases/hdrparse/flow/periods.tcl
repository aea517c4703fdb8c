# Line clock period in ps, as signed off. The flow takes its period from LINE_PERIOD_PS, which the
# make rules set from this value unless a trial overrides it.
set line_period 1340
