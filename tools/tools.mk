# Tool rules, included by the top Makefile

include tools/synth.mk
include tools/pnr.mk
-include tools/sim.mk
include tools/dft.mk
include tools/eco.mk
include tools/grade.mk
include tools/lp.mk
include tools/spare.mk
include tools/eco2.mk
include tools/eco3.mk

.PHONY: floorplan place cts route final eco
floorplan: pnr-floorplan
place: pnr-place
cts: pnr-cts
route: pnr-route
final: pnr-final
eco: pnr-eco

.PHONY: equivalence
equivalence: eqcheck
