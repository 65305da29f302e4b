R01 trial synthesis and the pending-table depth
===============================================

The first synthesis of the whole RTL ran at the real core period (888.9 ps)
with the SS libraries and PENDING_DEPTH at the planned 16. It gave 38,593 cells
in the flat netlist. The build that keeps module borders counts them by unit:

=========== ======== ======== =====================================
Unit        Depth 16 Depth 24 Note
=========== ======== ======== =====================================
u_shadow      12,246   12,118 1,024 valid bits, compare, SRAM control
u_table        3,477    6,990 entries, conflict distances, ages
u_record       5,386    5,324
u_decoder      3,185    2,944
u_regs         2,965    2,962 counters
top            2,671    2,711
u_dq0          2,456    2,523
u_dq1          2,467    2,505
u_assembler    1,808    2,274
u_apb          1,052    1,066
u_ca             862      857
u_ecc            829      833
u_power           22       29
all           39,426   43,136
=========== ======== ======== =====================================

The            depth       is allowed from 12 to 24. Every step of eight entries costs about
1,700 cells at the first RTL, so no allowed depth reaches 48,000, and we set
it to 24, the nearest. The second column is the RTL after the protocol-model
fixes (commit 48f08d2), whose flat netlist has 42,215 cells. That is still
about 5,800 cells (12%) under the plan's estimate of 48,000. The estimate was
made before the RTL existed; the gap is in the register arrays and muxes,
which ASAP7's complex cells (AO32, AO221) pack into fewer cells than the plan
assumed. No function was added or removed to move the count.

The synthesis estimate met the period with 45 ps to spare at depth 24, and
its worst path is a 32-bit counter increment in u_regs.
