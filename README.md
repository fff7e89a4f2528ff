# nene-edch

nene-edch is the HSUPA E-DPDCH multicode demodulator and HARQ front end of a
NodeB baseband chip. One copy serves one E-DCH user at up to 2xSF2+2xSF4 on a
2 ms TTI: it despreads the multicode set and the control channels with
`NUM_FINGERS` rake fingers over both antennas, decodes the E-DPCCH, and turns
each TTI into chase-combined soft-bit triplets for the turbo decoder. The chip
holds eight copies. The block, `nene_edch`, is hardened flat on IHP SG13G2 at
85 MHz with eight SRAM macros.

![Layout of nene_edch](doc/layout.png)

The picture is made by `make picture` from the routed layout of commit dc8d5f0: the six 2048-word SRAMs in two rows with their pins facing the central band, the delay line and the E-TFCI table in the band, the logic in its west and middle part, and the power grid over all.

The design is **signed off**. `make signoff`, run in a clean checkout of
commit dc8d5f0, rebuilt the layout, gave SIGNOFF PASS from the sign-off
command's whole run (28 passed), and passed every own check on the same
layout: idle and partial power ratios, flops behind clock gates,
port-register skew, core reset timing, four-state reset and scan shift. That
run had no copy of the specification's locked limits beside the checkout, so
its lock check was not applicable; a second whole run on the same layout with
the locked limits in place compared them and its figures with the recorded
ones, and gave SIGNOFF PASS with 30 passed (run record signoff-03). `signoff/pending` stays empty. The thin margins that remain are
listed in the integration notes (*nene-edch integration notes*, Known
weaknesses).

The RTL was frozen at commit 7c9faf6 and changed once since, at 3e6beb5, so
that the core reset reaches the logic only at a clock edge with the SRAM
clocks stopped an edge earlier (*Design review*, row S2). The outline was
computed from the frozen netlist, a 1.5:1 core at 54% starting utilization
(577,103 um2 of cells and 3,057,811 um2 of macros), and is fixed in the flow
settings: core 3177.60 um x 2116.80 um (6.726 mm2), die 3197.76 um x
2139.48 um (6.842 mm2).

## Targets and results

Figures from `make signoff RECORD=--record` in a clean checkout of commit dc8d5f0: the sign-off command's whole run and the project's own checks on the layout that it built (run record signoff-03). `runs/signoff.csv` holds the recorded figures.

| target | limit | result | source |
|---|---|---|---|
| `core_clk` setup, slow corner, both modes | 11.76 ns (85 MHz), slack >= 0 | +1.727 ns | sign-off slack |
| hold, slow and fast corners | slack >= 0 | +0.077 ns (fast) | sign-off slack |
| logic cells | planned 32,000, ceiling 64,000 | 33,756 (10 fingers) | sign-off size |
| soft bits of a TTI out after its last chip | 30,000 cycles | 13,579 | bench `sustained`, sign-off goals |
| static IR drop per rail | 3% | 0.028% (fed at every TopMetal1 pin) | sign-off ir |
| starting utilization | 54% | 54.0% at the floorplan, 56.3% placed | flow, sign-off placement |
| idle power against sustained | 15% | 12.5% | `make power`, run signoff-03 |
| partial power against sustained | 40% | 38.8% | `make power`, run signoff-03 |
| flops behind clock gates | 85% | 99.8% (5,855 of 5,869) | `make gated-flops` |
| standard-cell and SRAM power, sustained | | 4.07 mW | sign-off power |
| port registers off the mean clock arrival | 500 ps (sign-off), 300 ps with gates (own) | 0.183 ns sign-off, 0.231 ns own | sign-off clocks, `make port-skew` |
| DRC, LVS, antennas, routing | clean | 0 violations, LVS 12 of 12 | sign-off drc, lvs, antenna, routing |
| coverage of lines and branches | 90% | 99.3%, 98.0% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 86.7%, 70% | sign-off mutants, run mutants-01 |
| final netlist against the RTL and the synthesized netlist | equal | equal (rtl 7 of 7, equiv 6 of 6) | sign-off rtl, equiv |
| scan shift through every chain | all chains | 9 chains, 5,858 flops, 0 mismatches | `make scan-routed` |
| core reset timed through the flops' clear arcs to gate enables and SRAM pins | slack >= 0 | setup +1.920 ns (slow), hold +0.848 ns (fast) | `make reset-timing` |
| four-state reset check | no unknown control output | pass on the RTL, synthesized and routed netlists | `make fourstate`, `make fourstate-routed` |

The power ratios count standard-cell power at the typical corner from
gate-level simulation of the routed netlist with one nominal extraction. The
rtl check proves all but 293 of its 19,942 compare points and compares those
(such as the fingers' multiply-accumulate terms) over 20,000 random cycles,
which is not a proof. DRC did not check density, and metal
fill is not inserted.

## Building

The project needs the machine's sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`),
Verilator and Python 3 with NumPy. The team's synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in the
notes in `tools/`.

`build/` is the build folder; on a developer's machine it is a link to a cache
folder. Each stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL under sign-off, four-state check, placement, placed-design checks, equivalence of the placed netlist, early sign-off, floorplan and scan checks |
| `make synth` | synthesis and the cell count by module |
| `make place` | floorplan, macros, pins, power grid, scan, placement |
| `make signoff` | every level to GDS and the whole sign-off run with the project's own checks (power ratios, flops behind gates, port skew, core reset timing, four-state, scan shift) |
| `make model` | the Murphi protocol models (outside CI) |
| `python3 model/test_model.py` | the reference model's self-check |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

The test command is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `nene_edch` |
| `tb/` | the self-checking bench and the benches of the own checks |
| `model/` | the bit-exact reference model, the transmitter, the case generator, and the Murphi models |
| `tests/cases/` | bench cases written by the model's generator |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, clock, repair and routing scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface notes, design review, protocol models |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the team's tools |
