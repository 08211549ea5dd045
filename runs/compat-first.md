# Register compatibility check, first runs

`tb/top/compat.sh` runs one top-level case on two RTL versions and reads every
register of the release 1.0 register map on both. It reads the map from the
interface document of the old side (here commit 4072fed): the general
registers, both links' registers with the five LANE_TAP words, the 16 counters
of both ports as 64-bit pairs, STREAM_CMD, STREAM_STATUS and the 32 record
buffer words, the capture registers and both ports' histogram edges. That is
153 words in 12 bursts, plus SIGNATURES (0x000C). The testbench reads them
after the case's own end reads, with the plusarg `+dump_registers=FILE`, and
writes `registers.txt`. Both sides use the working tree's testbench and model,
and a commit side takes only `rtl/` and `sim/` from its commit. The script then requires the same value at every
address, the same `observed.json` (the logged arrival times of accesses after
resets left out), and SIGNATURES as each side's own interface document gives
it, or zero when that document has no such register.

The case was `frame_errors` in every run, so the counters, the records of two
streams and 11 captures (4 of port A, 7 of port B) hold non-zero values. The registers were read after the link files
had ended, so both links read as down (LINK_STATE 0x00010000, STATUS
0x0000000C), the same on both sides.

    OUT=build/v2model/compat bash tb/top/compat.sh 4072fed 4072fed
    OUT=build/v2model/compat bash tb/top/compat.sh 4072fed build/v2model/planted
    OUT=build/v2model/compat bash tb/top/compat.sh 4072fed

| Old side | New side | Case on each side | Registers differing | SIGNATURES old, new | Result |
|---|---|---|---|---|---|
| 4072fed | 4072fed | passed, passed | 0 of 153 | 0, 0 | passed |
| 4072fed | copy of 4072fed with IRQ_ENABLE reading bit 3 set | passed, passed | 1 of 153 | 0, 0 | FAIL, as intended |
| 4072fed | working tree at 4d9686e | passed, passed | 0 of 153 | 0, 3 | passed |

The planted difference was one line of `rtl/host/host_regs.sv` in a copy of
the tree under `build/v2model/planted`, with `{29'h1, irq_enable}` in place of
`{29'h0, irq_enable}` at offset 0x1C. The case itself still passed on that
side, because it does not read IRQ_ENABLE, and only the dump caught it:

    compat: 153 registers compared, 1 differ
    compat: MISMATCH 0x001c: old 00000000, new 00000008
    compat: FAIL, 1 mismatches

The third run compares release 1.0 with the RTL of the second signature version
(commit 4d9686e, in the working tree). It passed, with SIGNATURES reading 3 on
the new side and every release 1.0 register unchanged.

The script was also seen to fail when a side cannot run: with an unknown commit
as the old side (`FAIL, no interface document in 0000000`), and with a new side
that is a folder without a testbench (`FAIL, the new side gave no register
dump`). Its register-map reader fails on an interface document without the
link bases or with a port counter row missing.

Not checked: only `frame_errors` was run, on the shipping image, so the
histogram edges read as zero on both sides. A case of the upgrade image, and
one that leaves a link up at the end, would add non-zero values there. The
records of streams that the case never touched were not read.

After these runs the script was changed twice without a rerun: its opening
comment was cut to the usage line, and a folder side given as a relative path
is now made absolute before the case runs (the planted run gave an absolute
path).
