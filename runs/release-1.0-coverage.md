# Release 1.0 line coverage

`tb/release/coverage.sh` ran every top-level case (34, including
`smoke_upgrade`) with Verilator's line coverage on a clean clone at commit
c881282, whose RTL is that of the release (c13947a). The histogram case and
`smoke_upgrade` ran on the upgrade image, the others on the shipping image, and
all 34 data files were merged:

    JOBS=4 bash tb/release/coverage.sh

Every case ran, wrote its coverage data and matched the reference model. The
measured files reach 95.9% (2,225 of 2,319 lines), but the check fails,
because `rtl/link/link_unpack.sv` has no line point:

    coverage: NOT MEASURED rtl/link/link_unpack.sv (tb/release/coverage_off.vlt)
    coverage: total                            2319     2225    95.9%
    coverage: RTL files with logic and no line point: rtl/link/link_unpack.sv
    coverage: FAIL line coverage of the RTL at least 90%
    37 passed, 1 failed

Verilator 5.046 stops with an internal fault (exit 139) when it instruments
`link_unpack.sv` as the Icarus rewrite left it, so `coverage_off.vlt` leaves
the file out of the build, and the report names it. The fault was traced to a
logical AND whose right side calls a function, inside another function
(`lanes_beyond`), and a bitwise AND proved equivalent avoids it
(runs/unpack-coverage-form.md). That change is in release 1.1, not in 1.0,
because release 1.0 was placed and routed before it.

| Unit | Lines | Hit | Percent |
| --- | --- | --- | --- |
| capture | 436 | 433 | 99.3% |
| core | 383 | 353 | 92.2% |
| host | 573 | 533 | 93.0% |
| lib | 91 | 91 | 100.0% |
| link (without `link_unpack.sv`) | 490 | 472 | 96.3% |
| top | 12 | 12 | 100.0% |
| tracker | 334 | 331 | 99.1% |
| total | 2,319 | 2,225 | 95.9% |

## Uncovered lines by unit

| Unit | File | Lines | Line numbers |
| --- | --- | --- | --- |
| capture | `rtl/capture/capture_memctl.sv` | 1 | 355 |
| capture | `rtl/capture/capture_port.sv` | 2 | 396-397 |
| core | `rtl/core/core_locator.sv` | 8 | 58-64, 66 |
| core | `rtl/core/core_verifier.sv` | 22 | 59-65, 67, 71-77, 79, 147-149, 153-155 |
| host | `rtl/host/host_bridge.sv` | 15 | 114-116, 126-130, 196-197, 212-214, 244-245 |
| host | `rtl/host/host_master.sv` | 17 | 46-50, 169-172, 241-242, 246-247, 251-254 |
| host | `rtl/host/host_qspi.sv` | 2 | 291-292 |
| host | `rtl/host/host_stream.sv` | 6 | 114-117, 280-281 |
| link | `rtl/link/link_rx.sv` | 18 | 227-230, 288, 421-426, 435-440, 442 |
| tracker | `rtl/tracker/tracker_port.sv` | 3 | 93, 150-151 |

The largest blocks are the bodies of functions that build constant tables
(`advance_map`, `rewind_map`, `crc_serial`), which Verilator evaluates at
elaboration, so they never run, and the register-bus cancel and error paths of
the host bridge and the quad-SPI master. The files without line points other
than `link_unpack.sv` hold only wiring or types (`capture_sdram.sv`,
`link_port.sv`, `tpa_pkg.sv`, `tracker_pkg.sv`). The cases took 2,528 s, four
at a time on a machine loaded with eight place and route runs.
