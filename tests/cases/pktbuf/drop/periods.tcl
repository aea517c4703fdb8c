# Ingress clock period of the 34-queue drop in ps, as signed off. It is kept out of the flow
# folder's periods.tcl, which is frozen with the 32-queue start.
set ingress_periods {pktbuf_q34 1880}
