# Ingress clock period of each block in ps, as signed off. The flow takes its period from
# INGRESS_PERIOD_PS, which the Makefile sets from these values unless a trial overrides them.
set ingress_periods {pktbuf_full 1420 pktbuf_small 1150}
