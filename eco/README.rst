ECO 1: APB decode error
=======================

Release 1.1 answers an APB access to an address that the register map does not
hold with ``apb_pslverr = 1``. In release 1.0 such an access read 0, was ignored
and completed without an error, which the integration's APB fabric cannot tell
from a good access. The interface note gives the rule and the behaviour in
power-down and around each reset (section Decode errors).

The change is made on the routed 1.0 database, so that everything it does not
touch keeps its place, its wires and its sign-off. The released sources stay as
they are, and make still rebuilds the 1.0 database from them.

What the patch changes
----------------------

``eco1.patch`` applies with ``patch -p1`` at the project's root, and make
applies it to a copy under ``build/eco1/src``.

* ``rtl/dcc_apb.sv``: the APB side decodes ``apb_paddr[11:2]`` against the
  register map. An unmapped access is answered at once, as one that finds the
  core down already was: no request goes to the core, the access completes in
  its first access phase with the error and read data 0. The core therefore
  sees nothing of it, in any state.
* ``tb/dcc_model.sv`` and ``tb/dcc_tb.sv``: the model predicts the error, read
  data 0 and no effect at unmapped addresses. The run ``apb_resets`` goes on,
  after its reset steps, with decode steps that reach every unmapped word and
  every kind of mapped register, in traffic, in power-down, during each of the
  five resets and in the first apb_clk cycle after each ends. Sign-off allows
  twelve runs, so the steps join an existing run; ``+test=apb_decode`` runs them
  alone for debugging. The run fails on the 1.0 RTL at its first unmapped
  write, and so does ``modes``, whose register steps now expect the error.

The layout change
-----------------

The decode is 15 cells of the kit's RVT library, written out by hand in
``eco1_edit.tcl``. Its last gate takes the inverted core-down flag of the APB
side (the output of ``u_apb.u_core_down_sync``) and gives the launch and error
logic, which read that flag alone in 1.0, the flag and the decode together.

=========================== ==================================================
Stage                        What it does
=========================== ==================================================
``8_1_eco1_edit``            Adds and connects the cells, places each at the
                             mean of the cells it connects to, takes fill out
                             around them, legalizes them with every start cell
                             locked and routes the touched nets globally
equivalence                  Proves the edited netlist against the patched RTL
                             before any detailed routing
``8_2_eco1_route``           Routes the touched nets, checks antennas, and
                             repairs hold on the paths through the change
                             when the extracted layout misses the margin.
                             A setup miss through the change, or a slew or
                             capacitance violation anywhere, stops the stage
                             instead, since the change has nanoseconds of
                             setup to spare and none was seen
``6_final``, GDS             The 1.0 final stage and GDS merge on the ECO's
                             folder
=========================== ==================================================

The gate list was checked against the RTL's decode for all 1,024 word
addresses before the first run (``scripts/check_eco_decode.py``), and the
equivalence proof and sign-off's equiv and rtl checks judge the result.
