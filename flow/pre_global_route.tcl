source $::env(FASTROUTE_TCL)
# Macro inputs get no diode ahead of routing. The SRAM abstracts give each input its gate area,
# and the router's own antenna check then finds the nets that break a rule, as sign-off's does:
# with every macro input diode taken out of the routed layout of run 014b, both found the same
# two nets and no other (runs/014). The router's antenna repair puts diodes on such nets only.
