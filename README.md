# nene-edch

nene-edch is the HSUPA E-DPDCH multicode demodulator and HARQ front end of a
NodeB baseband chip. One copy serves one E-DCH user at up to 2xSF2+2xSF4 on a
2 ms TTI: it despreads the multicode set and the control channels with
`NUM_FINGERS` rake fingers over both antennas, decodes the E-DPCCH, and turns
each TTI into chase-combined soft-bit triplets for the turbo decoder. The chip
holds eight copies. The block, `nene_edch`, is hardened flat on IHP SG13G2 at
85 MHz with eight SRAM macros.

![Layout of nene_edch](doc/layout.png)

The picture is made by `make picture` from the routed layout of commit 7977297: the six 2048-word SRAMs in two rows with their pins facing the central band, the delay line and the E-TFCI table in the band, the logic in its west and middle part, and the power grid over all.

The design is **not signed off**. The sign-off command passed every check it makes (SIGNOFF PASS, 29 passed, four not applicable) in its whole run on the layout built from commit 7977297 in a clean checkout, but the project's own power check fails. The
partial-load power ratio misses its target (57.9% against 40%), and that miss
stands in `signoff/pending` with its cause. The RTL is therefore not frozen
yet: the fix changes the clock-gate structure.

The outline follows from the first synthesis at ten fingers, a 1.5:1 core at
54% starting utilization (561,693 um2 of cells and 3,057,811 um2 of macros):
core 3170.88 um x 2113.02 um (6.700 mm2), die 3191.04 um x 2135.70 um
(6.815 mm2). It is computed by the floorplan script and will be fixed in the
flow settings at RTL freeze.

## Targets and results

Figures from the whole sign-off run (`make signoff-run RECORD=--record`) and the project's own checks (`make port-skew power gated-flops fourstate-routed scan-routed`) on the layout built from commit 7977297 in a clean checkout, unless the source column names another run. `runs/signoff.csv` holds the recorded figures.

| target | limit | result | source |
|---|---|---|---|
| `core_clk` setup, slow corner, both modes | 11.76 ns (85 MHz), slack >= 0 | +1.683 ns | sign-off slack |
| hold, slow and fast corners | slack >= 0 | +0.086 ns (fast) | sign-off slack |
| logic cells | planned 32,000, ceiling 64,000 | 32,447 (10 fingers) | sign-off size |
| soft bits of a TTI out after its last chip | 30,000 cycles | 13,579 | bench `sustained`, sign-off goals |
| static IR drop per rail | 3% | 0.044% (fed at every TopMetal1 pin) | sign-off ir |
| starting utilization | 54% | 54.0% at the floorplan, 56.2% placed | flow, sign-off placement |
| idle power against sustained | 15% | 14.4% | `make power`, run power-03 |
| partial power against sustained | 40% | **57.9%, open** | `make power`, run power-03 |
| flops behind clock gates | 85% | 99.8% (5,855 of 5,867) | `make gated-flops` |
| standard-cell and SRAM power, sustained | | 4.91 mW (clock 2.09 mW) | sign-off power |
| port registers off the mean clock arrival | 3% or 500 ps (sign-off), 300 ps with gates (own) | 0.103 ns sign-off, 0.234 ns own | sign-off clocks, `make port-skew` |
| DRC, LVS, antennas, routing | clean | 0 violations, LVS 12 of 12 | sign-off drc, lvs, antenna, routing |
| coverage of lines and branches | 90% | 98.7%, 97.6% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 90%, 75% | sign-off mutants |
| final netlist against the RTL and the synthesized netlist | equal | equal (rtl 7 of 7, equiv 6 of 6) | sign-off rtl, equiv |
| scan shift through every chain | all chains | 9 chains, 5,857 flops, 0 mismatches | `make scan-routed` |
| four-state reset check | no unknown control output | pass on the RTL, synthesized and routed netlists | `make fourstate`, `make fourstate-routed` |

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
| `make ci` | the test command: bench on the RTL under sign-off, four-state check, placement, placed-design checks, equivalence of the placed netlist, early sign-off, floorplan and scan checks |
| `make synth` | synthesis and the cell count by module |
| `make place` | floorplan, macros, pins, power grid, scan, placement |
| `make signoff` | every level to GDS and the whole sign-off run with the project's own checks |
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
