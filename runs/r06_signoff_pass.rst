R06 whole sign-off with the directed bench
==========================================

R05 failed only the mutant check, whose 30 drawn mutants the main bench
caught 21 of. The directed bench of the same top (tb/dcc_directed_tb.sv,
listed under [[extra_bench]]) adds register and table sweeps, every link ECC
error position read back through the shadow, record drop and merge limits,
reset edges and APB access in power-down. The layout, the RTL and the
constraints are those of R05 (commit b64aba7); the benches and the
configuration are those of commit b3bbcc7. The run took about 33 minutes on
eight cores.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         all: 86.667 % (at least 85), 26 of 30 caught (1 set aside)
         control: 80 % (at least 70), 16 of 20 caught
   PASS  rtl          7 of 7       PASS  gatesim     24 of 24
   PASS  coverage     3 of 3       PASS  bench       19 of 19
   SIGNOFF PASS dcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure equals R05's (runs/signoff.csv is unchanged by the
``--record`` of this run).

======================== ============ ============
Figure                   R05          R06
======================== ============ ============
mutants, all modules     21 of 30     26 of 30
mutants, control logic   15 of 20     16 of 20
verdict                  FAIL         PASS
======================== ============ ============

Still open: four survivors (u_dq0.write_open_q stuck at 1, the handshake term
of u_apb.apb_pending, a term of the CA FIFO read flush after a core reset,
bit 0 of a FIFO level after a flush); 70% by the main bench alone, which is
what a release counts; and a run of ``make signoff`` from a clean checkout,
which this run was not.
