# First quad-SPI status read under non-zero power-up in simulation

Two RTL runs of `smoke` outside the scripts' settings, with every flip-flop
that has no declared power-up value starting at 1
(`+verilator+rand+reset+1`) and with random power-up on seed 3, read the first
status byte as `ff` and `bb` instead of `a0`, took the device as ready at
0.94 us and read ID 0 (runs/netlist-training-time.md). The shipping
testbench was rebuilt from commit 82f9b41 (the RTL of 78c942c with the link
receiver's align hold of 35b8f06, `host_qspi.sv` unchanged) with a probe module
bound into `tb_top` that prints the quad-SPI target's state at every pin edge of
the first microsecond, and `smoke` was run with the four power-up settings.

## Cause

The command state of `host_qspi` (`count`, `cmd`, `shift`, `out_shift`,
`out_enable` and the other registers of its CS_N-cleared block) has an
asynchronous reset on `posedge cs_n`. The testbench holds CS_N high from time
0, so the simulator sees no rising edge and never applies that reset. The
registers keep their power-up values into the first transaction. With every
bit at 1, the probe shows the target driving the pins from the start:

    probe 0 start: cs_n 1 sck 0 io f host_drive 0 | count 63 cmd ff out_shift ffffffff out_enable 1 io_oe 1 io_out f | ... status ff
    probe 116000 sck rise+: cs_n 0 sck 1 io 0 host_drive 1 | count 0 cmd ff out_shift fffffff0 out_enable 1 io_oe 0 ...
    probe 124000 sck fall+: cs_n 0 sck 0 io f host_drive 1 | count 0 cmd ff out_shift fffffff0 out_enable 1 io_oe 1 io_out f ...

The first transaction then runs from `count` 63 and a command byte of FF, so
the nibbles the host samples come from stale `out_shift` bits.

## On the device

An ECP5 flip-flop's set or reset input is level-sensitive. While CS_N is high
the registers are held at their reset values whatever they started at, and
they also start at 0 after configuration, which is their reset value. The
fault is therefore a simulation artefact of modelling a level reset with an
edge, and cannot happen on the device. The registers do not rely on their
power-up values, so they are rightly absent from the list of such flip-flops
in the clocks and resets document. The interface document gives the status
byte with a ready bit for the register-bus reset and sets no earliest time for
a status read, so the testbench's first read at 0.94 us is allowed.

## Proposed fix, not applied

Declaring the reset values of those registers as power-up values as well
(`count = '0` and so on, and an initial block for `rd_taken`, `io_out` and
`io_oe`) makes the simulation start as the device does. On a scratch copy of
`host_qspi.sv` it gave:

| Power-up | As written: first status, ready at, result | With declared values |
| --- | --- | --- |
| all 0 | a0, 14.52 us, passed | a0, 14.52 us |
| random, seed 1 (the scripts' setting) | a0, 14.52 us, passed | a0, 14.52 us |
| random, seed 3 | bb, 0.94 us, 3 mismatches | a0, 14.52 us |
| all 1 | ff, 0.94 us, 3 mismatches | a0, 14.52 us |

The copy was run only on `smoke` (shipping). Its results with declared values
were read from the first status and ready lines of each run; the model
comparison of those four runs was not recorded. It was not synthesized, and
the change was not made in the repository.
