# Quad-SPI: the capture release off the pin's input path

Upgrade seed 2 of the full-device runs with the second signature version
(pnr-signature-v2) missed the quad-SPI IO setup budget at the target's rising
edge by 0.015 ns. `flow/io_budget.py` names the worst input path, and the
routed report of that run shows it:

    source  qspi_io[0]$tr_io O
    routing -> host.qspi.avail_seen_LUT4_D C                                     2.633
    logic   host.qspi.avail_seen_LUT4_D                                          0.208
    routing -> cap_available_TRELLIS_FF_DI_Q_LUT4_Z_B_LUT4_A_Z_LUT4_Z C         0.367
    logic                                                                        0.208
    routing -> host.qspi.consume_q_TRELLIS_FF_Q_CE_LUT4_Z B                     0.985
    logic                                                                        0.208
    routing -> host.qspi.consume_q_TRELLIS_FF_Q CE                              1.106
    total                                                                        5.715

The pin is bit 0 of the data of a write to CAPTURE_RELEASE (0x301C), which
arrives at the edge that commits the write and toggles `consume_q`. Synthesis
had placed the pin at the start of a three-LUT cone, because it has no notion of
the pin arriving late. `host_qspi` now decodes the rest of the condition (the
read-side consume, and the write's commit, address and capture-available flag)
from flip-flops into two nets marked `keep`, so the pin meets one LUT before the
toggle's clock enable.

The new form has the same flip-flops and was proved equivalent to the old one
with Yosys (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`): 1,432 of
1,432 equivalence points proven. The same script found 2 unproven points when
the new form read `io_in[1]` in place of `io_in[0]`. The host unit test passed
78 of 78 and the six top-level CI cases passed.

## Full device

In the release 1.1 runs of commit 78c942c (pnr-release-1.1) the IO setup slack
at the target's rising edge is 2.623, 2.660, 1.905 and 2.626 ns for shipping
seeds 1 to 4 and 1.130, 2.404, 1.400 and 2.253 ns for upgrade seeds 1 to 4.
On upgrade seed 2 the worst input path fell from 5.715 to 3.296 ns. Every run
checked 14 pin budgets with 0 missed.
