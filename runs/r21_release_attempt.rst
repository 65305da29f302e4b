R21 release 1.4: first release run, stopped
===========================================

Run R21 was ``make signoff`` on a clean clone of commit d67d6b8 (build/ a
link to an empty folder, empty HOME), the first release run with the five
configurations and two sign-offs side by side. It was stopped after 45
minutes.

.. code-block:: text

   01:16:14 start build
   01:30:25 end build after 851 s
   01:30:25 start signoff-dcc, signoff-dcc_1250, own-checks
   01:39:51 FAIL signoff-dcc_1250 after 566 s
   kernel: Out of memory: Killed process (python3) anon-rss 7.2 GB

The synthesis and the five layouts were rebuilt in 14 minutes. Their
netlists, final DEFs and GDS files of 1.0, ECO 1, 1.2 and 1.3 were
byte-identical to R18's, and the 1.4 database byte-identical to R20's.

The kernel killed the sign-off of dcc_1250 while its bench was built. Two
sign-offs, the own checks of 1.0 and three report sessions of the lane
moves for the R20 record, started by hand beside the run, held the 47 GB
of the machine, which has no swap. Each sign-off's own process held about
7 GB, the report sessions 1.5 to 4 GB each. A release run that misses one
sign-off cannot sign the release off, so it was stopped.

The next release run (R22) was started on the same commit with nothing else
running on the machine and with a 16 GB swap file, so that a peak slows the
run down in place of ending a sign-off. The swap file is part of the
machine, not of the project.
