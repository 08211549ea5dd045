# SDRAM side register read with a registered select

In release 1.2 the SDRAM clock's least margin was 0.498 ns (upgrade seed 4) and
0.580 ns (upgrade seed 1), both on the path from the capture bridge's address
register through the read of the 32 per-DQ error counts into the SDRAM side's
register read data. The path had seven LUT levels, mostly routing, because
`capture_memctl` decoded `csr_addr` and selected `dq_errors[csr_addr[6:2]]` in
the same cycle, and the bridge's unit side belongs to the host unit. On shipping
seeds 1 to 4 the same read had 1.679, 2.023, 1.629 and 1.481 ns
(`runs/release-1.2.md`).

## Change

The read of `capture_memctl` now takes three SDRAM cycles instead of two. The
first cycle registers the bridge's address (`read_addr`) and decodes the
per-DQ count index into a one-hot select (`count_select`, 32 flip-flops). The
second ORs the selected count into `read_count` and decodes the other
registers from `read_addr` into `read_main` and `read_memtest`. The third ORs
the three words into `csr_rdata` with `csr_ack`. Writes still acknowledge
after one cycle. The specification's register port allows the answer one to
four cycles after the request and the bridge waits up to six, so neither
changes. No multicycle or false path was added.

A binary copy of the index was tried first (`read_addr[6:2]` into a 32:1
multiplexer). That multiplexer had seven LUT levels behind one register, and
seed 2 missed 133 MHz out of context on it:

    Warning: Max frequency for clock 'clk_sdram': 130.17 MHz (FAIL at 133.00 MHz)
    from csr_addr_TRELLIS_FF_DI_3 (read_addr[3]), 7 LUT4, 1.92 ns logic, 5.77 ns routing

The one-hot select leaves an AND-OR of five LUT levels and uses 103 LUT4 less
than the binary form.

## Out-of-context runs

`flow/ooc.sh capture_memctl 133 build/regsel/ooc/<run>-s<seed> <seed> rtl/lib/sync_bit.sv <capture_memctl.sv>`,
two at a time on a shared machine. Before is `capture_memctl.sv` of fb1eaad,
after is the committed change. Figures are nextpnr's post-route maximum
frequencies of `clk_sdram`, with the critical path's first and last cells.

| Run | Seed | clk_sdram | Worst path | LUT levels | Logic, routing |
| --- | --- | --- | --- | --- | --- |
| before | 1 | 154.54 MHz | sequencer clock-enable flop `command_a_..._TRELLIS_FF_CE` to `write_beat_..._TRELLIS_FF_Q` | 6 and 1 CCU2C | 1.92, 4.55 ns |
| before | 2 | 157.55 MHz | `rate_b[1]` to `rate_a`, the rate clamp of a register write | 1 and 17 CCU2C | 3.06, 3.29 ns |
| binary index | 1 | 140.61 MHz | `read_addr[3]` to `read_count` | 7 | 1.92, 5.20 ns |
| binary index | 2 | **130.17 MHz** | `read_addr[3]` to `read_count` | 7 | 1.92, 5.77 ns |
| after | 1 | 157.78 MHz | test command flop `memtest_command_valid_..._TRELLIS_FF_CE` to `test_word` | 6 and 1 CCU2C | 1.92, 4.42 ns |
| after | 2 | 155.91 MHz | `rec_index_a[2]` to `phy_a[8]` | 7 | 1.92, 4.50 ns |

Both seeds meet 133 MHz after the change, and neither worst path is a register
read. The SCK side reached 405 MHz or more in every run.

Out of context, `csr_addr` is a port of the unit and nextpnr does not time it,
so the before runs cannot show the path that limited the full device. Its
logic depth was therefore taken from the synthesized netlists of seed 1 with a
script kept under the build folder (`build/regsel/depth.py`), which follows
every LUT4 and CCU2C data input back to a flip-flop, block RAM or port:

    before: depth: port: 7 levels from port csr_addr to csr_we_LUT4_C_Z_..._TRELLIS_FF_Q.DI
    after:  depth: port: 2 levels from port csr_addr to csr_we_LUT4_C_Z_..._TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    after:  depth: per-DQ count: 5 levels from dq_counts[2].errors_TRELLIS_FF_Q_2 to count_word_TRELLIS_FF_DI.DI

| Path | Before | After |
| --- | --- | --- |
| bridge address to a register-read flip-flop | 7 LUT levels | 2 LUT levels |
| per-DQ count to a register-read flip-flop | behind the address, 7 at most | 5 LUT levels |

| Resource (Yosys, `synth_ecp5 -nowidelut`) | Before | After |
| --- | --- | --- |
| LUT4 | 1,528 | 1,438 |
| CCU2C | 529 | 529 |
| TRELLIS_FF | 1,345 | 1,401 |
| TRELLIS_COMB after placement | 2,824 | 2,734 |

## Wait clocks

The bridge answers the host after two synchronizer stages, its request cycle,
the unit's read and the result ring write, so the SDRAM side now takes 7
cycles (70 ns) where it took 6. With the request's crossing (60 ns), its issue
(20 ns), the register-bus side of the answer (100 ns) and the publish
(20 ns), the first word of a capture-window read is ready 270 ns after the
request, or 310 ns behind a local read still in flight. The target looks for
it 22 SCK clocks after the request, 352 ns at 62.5 MHz, so 42 ns remain. The
register-bus and SDRAM clocks have no tolerance in the specification, and a
slower SCK only adds time. The links' window (5 cycles of the 50 MHz register
bus, 340 ns) stays the tightest. The interface document's section "Wait
clocks" now gives these figures by window, and the design notes give the
three-cycle read.

## Tests

The tests ran on the RTL of commit 0605bf3, beside other work on the
machine.

| Run | Result |
| --- | --- |
| `make unit-capture` | 36 passed, 0 failed |
| `make unit-host` | 79 passed, 0 failed |
| `OUT=build/regsel/tb JOBS=2 tb/top/run.sh` on `memtest_*`, `capture_*`, `register_map`, `register_map_upgrade` | 14 passed, 0 failed (`register_map_upgrade` on the upgrade image, the others on the shipping image) |

Every top-level case ended with 0 underruns and 0 access errors, for example:

    tb_top: finished at 1559464000, 0 underruns, 0 access errors
    tb: memtest_order passed in 956 s
    tb: memtest_registers passed in 641 s

The host unit testbench answers each bridged window from a model unit whose
acknowledge comes 2 to 5 cycles after the request (answer delays 1 to 4).
`capture_memctl` now acknowledges 3 cycles after the request, like delay 2,
where it was like delay 1. Every window was read at 62.5 MHz with no
underrun, and the capture window's first word was written 204.9, 224.9,
244.9 and 244.9 ns after the request for delays 1 to 4.

With the select planted one index off in a copy
(`csr_addr[6:2] == 5'(i + 1)`), the capture unit test failed:

    FAIL memtest_fault: memtest_fault: MEMTEST_DQ_ERRORS of DQ3 0, expected 4096
    FAIL memtest_fault: memtest_fault: MEMTEST_DQ_ERRORS of DQ4 4096, expected 0
    FAIL memtest_saturate: memtest_saturate: MEMTEST_DQ_ERRORS of DQ30 0, expected 65535

## Not checked

The full-device margin before and after comes from the release runs and is
not in this record. The wait-clock figures are arithmetic from the RTL. The
host testbench measured the first-word time with a model unit, and the
top-level cases counted no underrun with the real one, but no run placed a
capture-window read at its worst clock phases. The out-of-context runs time
no path from a port, so the bridge's address path after the change was
judged by its logic depth only. The one-index-off select was the only planted
fault, and the top-level cases were not run on it.
