# Out-of-context timing of core_port with the second signature version

`core_port` of commit 4d9686e (both magics, the version through the one-hot
select, the split after the merge register, the 36-bit latency) was timed alone
at 125 MHz, 4/3 of the 93.76 MHz core clock:

    flow/ooc.sh core_port 125 build/ooc-core/s<seed> <seed> rtl/core/*.sv rtl/lib/*.sv

| Seed | clk_core, release 1.0 (MHz) | clk_core, version 2 (MHz) | clk_track (MHz) | Result |
|---|---|---|---|---|
| 1 | 140.65 | 176.06 | 273.82 | pass |
| 2 | 156.64 | 126.41 | 201.73 | pass |
| 3 | 148.96 | 138.14 | 197.12 | pass |

The release 1.0 column is from ooc-core-classifier-head. Every seed meets
125 MHz. Seed 2 keeps 1.1% of margin, and its worst path is the one the release
1.0 record already named, from the result register through the event write
enable into the write enables of the event FIFO's LUT RAM, mostly routing:

    Info:   clk-to-q  0.46  0.46 Source result_TRELLIS_FF_Q_15.Q
    Info:      logic  0.21  3.85 Source event_queue.wr_en_LUT4_Z.F
    Info:      logic  0.21  6.77 Source counters.event_drop_LUT4_Z_D_LUT4_D_1.F
    Info:      setup  0.33  7.91 Source event_queue.mem.0.8$DPRAM_COMB3.WRE

No locator or crossbar path is the worst on any seed. Utilisation went from
6,363 to 6,409 TRELLIS_COMB (+46) and from 8,083 to 8,162 TRELLIS_FF (+79),
with 118 TRELLIS_RAMW on both. Hold is not reported by the out-of-context run.
