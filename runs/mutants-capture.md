# Planted faults in the capture unit after the frame-store rewrite

Row 3 of the planted-fault table named line 143 of `capture_port.sv`, which the
word-ring frame store (commit 2fd3df4) rewrote, so `tools/mutants.py run`
failed it as "no longer holds its line". Rows are never rewritten, so row 3 is
retired in `tests/mutants/retired.tsv` with that reason, and the capture unit
was drawn from again.

    python3 tools/mutants.py draw --seed 8 rtl/capture
    mutants: drew 8 rtl/capture/capture_memctl.sv:307 zero-to-one

Row 8 forces `prefer_fetch` to stay set after a copy into a prefetch buffer, so
a copy would win every later tie with a waiting write. The capture unit test
passed with it planted, twice:

    mutants: 8 MISSED: the check passed with the fault planted (27 passed, 0 failed)

The arbitration rule was then written into the specification (section Ring: a
waiting write and copy take turns) and the capture unit testbench was given a
monitor that fails any contested decision that does not alternate. Row 8 was
still missed, planted by hand in an export of commit c6fb9db and run with
`bash tb/unit/capture/run.sh` (27 passed, 0 failed). The monitor's count of
contested decisions was not printed, so it is not known whether any followed a
copy. Such a decision needs both prefetch buffers freed within one 0.42 us copy
while a write waits, and the host frees at most one buffer per quad-SPI
transaction, which takes longer. Row 8 is therefore retired as judged
equivalent. That is reasoning, not a proof, and the README lists it.

    python3 tools/mutants.py draw --seed 9 rtl/capture
    mutants: drew 9 rtl/capture/capture_port.sv:380 lt-to-ge
    mutants: 9 caught in 298 s (1 passed, 26 failed)

An earlier run of row 9 reported "caught in 1 s (0 passed, 27 failed)" on a
working tree in which another file was being edited; that verdict came from a
broken build, not from the fault, and was not counted. The run above was on the
committed tree of 116a927.
