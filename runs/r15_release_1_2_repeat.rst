R15 release 1.2 again, on a replacement machine
===============================================

Run R15 repeats the release run R14 on a new machine, to show that release
1.2 and its bases rebuild from the committed files alone. ``make signoff``
was run on a clean clone of commit 53b1584, the release commit of 1.2, with
an empty HOME and ``build/`` a link to an empty folder under /var/cache.
Nothing of R14's build was on the machine. It took 134 minutes (8,019 s) on
15 cores and exited 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dcc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dcc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dcc_1250: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed in all three, so every figure that runs/signoff.csv
holds for them equals R14's (for dcc_1250: setup +38.5 ps, hold +11.9 ps,
81.717 mW, 319 bursts per 1,000 cycles, 41,706 synthesized cells).

Rebuilt files
-------------

================================ ================ ==============================
File                             sha256 (R15)     Against R14
================================ ================ ==============================
1.0 netlist (synth)              e23d41e7ff8d3801 equal
1.0 final DEF                    6509dd0943b8aa33 equal
1.0 GDS                          5ae7f712da42e1b2 equal
1.1 final DEF                    1c78d5b5bbd4186b equal
1.1 GDS                          320588f24c1420be equal
1.2 netlist (synth)              14cd169c01e3c47b equal
1.2 final DEF                    cfb08c48e1327b7d equal
1.2 GDS                          af08dec5b0ca0684 equal
1.2 LEF                          f43494a54dba1d2c equal to the 1.1 LEF of R15
================================ ================ ==============================

The GDS files are written without time stamps since R14, so all three are
byte-identical to R14's. The 1.0 and 1.1 netlists and DEFs are therefore
also byte-identical to R11's.

Own checks and hand-off
-----------------------

Every own check passed on the three databases with R14's figures: the clock
reports (grade at SS: core_clk 293.0 to 312.1 ps, skew 19.1 ps; lanes 7.1,
4.4 and 8.7 ps of spread), SLVT 1,938 of 46,929 cells (4.1%), idle power
1.8% of full load, scan shift 16 chains, utilization 53.95%, the shift
exception proof, the proof of the placed grade netlist against the 1.1
sources (EQUIVALENT, 20 s) and 48 random starts. The grade's lane data sheet
equals doc/lane_datasheet_1_2.rst line for line, and its comparison with 1.1
again finds 544 figures that move by more than 5 ps and 114 rows whose
window width changes by more than 2 ps, as explained in R13.

The hand-off of 1.2 passed as in R14: SPEF 64.409 pF, +0.00% of sign-off's;
LEF SIZE and 415 pins equal to 1.1's; FF lane pins within 2.7 ps for setup
and 4.6 ps for hold; the moved-pin and 6 ps hold tests failed the check as
they should. The 1.1 hand-off passed too (lanes within 3.3 ps).

CI on a fresh clone of a6c1bab (the R14 records commit, whose sources are
53b1584's) with an empty HOME, run beside R15 at a lower priority: 13
passed, 0 failed in 1,869 s.
