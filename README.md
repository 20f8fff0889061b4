# Glenelg-SPMM

Glenelg-SPMM is a sparse-dense INT8 matrix-multiply tile for ASAP7 at
1.06 GHz (943 ps) at the slow corner (SS, 0.63 V, 100 C). It multiplies a
dense 16 x 256 left operand by a 256 x 16 right operand held in CSR form and
returns a 16 x 16 INT32 result. Four lanes each own a four-column band of
the right operand, skip its empty rows, and lend work to their neighbours;
a merger adds and accumulates their partial sums. The lanes (placed four
times) and the merger are hardened as partitions with 24 SRAMs between them,
and the top adds the stream interfaces, the AXI4-Lite register file, the
lend staging and the clocking.

![The top level after placement: four lanes in a row over the merger strip](runs/spmm_tile_placed.png)

The top level after placement (run place-1); the top's own cells are too
small to show at this scale.

## Status

The design is not signed off. Every level is placed at 943 ps with scan
flops, clock gates, on-chip variation and uncertainty in; clock trees,
routing, GDS and the sign-off runs are not done yet. The placement figures
come from commit 9ec2dc4 and were reproduced from a clean checkout at
9523801; the bench figures come from commit 4e71e5f.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS, lane | WNS >= 0 at sign-off; >= -47 ps placed | +0.9 ps placed, ideal clocks | place-1 |
| setup at SS, merger | as above | +2.3 ps placed, ideal clocks | place-1 |
| setup at SS, top | as above | +8.6 ps placed, ideal clocks | place-1 |
| selection loop in one cycle | meets 943 ps | +139.6 ps placed | place-1 |
| sustained MAC utilization | at least 0.85 | 0.98 (491,520 MACs in 7,840 cycles) | bench workload |
| lane cells | 20,000 planned at P = 4 | 21,295 at synthesis | place-1 |
| merger cells | 20,000 planned | 19,503 at synthesis | place-1 |
| top's own cells | 10,000 planned | 10,579 at synthesis | place-1 |
| lane utilization | 54% | 51.0% placed, before the clock tree | place-1 |
| merger utilization | 53% | 51.5% placed, before the clock tree | place-1 |
| top channels | at most 12 um | 11.99 um | place-1 |
| outline | about 2:1 | 502 x 251 um | place-1 |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only) | place-1 |
| merger global route | no overflow | 948 overflow in a trial route | place-1 |
| hold, IR drop, idle power, DRC, LVS, loop trace | see the specification | not measured yet | |

Open items are in signoff/pending once the sign-off runs start. The
outline leaves the top's west and east columns mostly empty, because the
lanes are tall; the lane's shape is to be revisited before the outline
freezes.

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; spmm_pkg.sv holds the parameters |
| sim/macros/ | the project's behavioural models of the memories |
| tb/, tests/ | the testbench, the trace and four-state harnesses, and the case generator with its cases |
| model/ | the reference model |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configurations and Tcl hooks |
| signoff/ | sign-off configurations; the limits files are the specification's |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform (in `$FLOW_HOME`), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and GNU make.

## Use

The test command, which CI runs, is

    make check

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants) at every level, the lane through global placement with the
floorplan check, `signoff run --early` at every level, and the failing-input
cases of the project's own checks. Other targets:

| target | what it does |
| --- | --- |
| make bench-local | builds the testbench in Verilator and runs every run |
| make cases | regenerates tests/cases |
| make trace-compare | compares the top's port trace with the trial RTL's |
| make xcheck | four-state simulation after reset in Icarus |
| make -f flow/flow.mk LEVEL-place | places lane, merger or tile |
