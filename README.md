# nene-edch

nene-edch is the HSUPA E-DPDCH multicode demodulator and HARQ front end of a
NodeB baseband chip. One copy serves one E-DCH user at up to 2xSF2+2xSF4 on a
2 ms TTI: it despreads the multicode set and the control channels with
`NUM_FINGERS` rake fingers over both antennas, decodes the E-DPCCH, and turns
each TTI into chase-combined soft-bit triplets for the turbo decoder. The chip
holds eight copies. The block, `nene_edch`, is hardened flat on IHP SG13G2 at
85 MHz with eight SRAM macros.

![Layout of nene_edch](doc/layout.png)

The picture is made by `make picture` from the routed layout of commit 0421777: the six 2048-word SRAMs in two rows with their pins facing the central band, the delay line and the E-TFCI table in the band, the logic in its west and middle part, and the power grid over all.

The design is **signed off**. The sign-off command's whole run on the layout
built from commit 0421777 in a clean checkout gave SIGNOFF PASS (29 passed,
four not applicable), and the project's own checks on the same layout all
pass: idle and partial power ratios, flops behind clock gates, port-register
skew, four-state reset and scan shift. `signoff/pending` is empty and has
been removed. The thin margins that remain are listed in the integration
notes (*nene-edch integration notes*, Known weaknesses).

The RTL is frozen at commit 7c9faf6. The outline was computed from the
frozen netlist, a 1.5:1 core at 54% starting utilization (577,103 um2 of
cells and 3,057,811 um2 of macros), and is fixed in the flow settings: core
3177.60 um x 2116.80 um (6.726 mm2), die 3197.76 um x 2139.48 um
(6.842 mm2).

## Targets and results

Figures from the whole sign-off run (`make signoff-run RECORD=--record`) and the project's own checks (`make port-skew power gated-flops fourstate-routed scan-routed`) on the layout built from commit 0421777 in a clean checkout (run record signoff-02). `runs/signoff.csv` holds the recorded figures.

| target | limit | result | source |
|---|---|---|---|
| `core_clk` setup, slow corner, both modes | 11.76 ns (85 MHz), slack >= 0 | +1.773 ns | sign-off slack |
| hold, slow and fast corners | slack >= 0 | +0.084 ns (fast) | sign-off slack |
| logic cells | planned 32,000, ceiling 64,000 | 33,893 (10 fingers) | sign-off size |
| soft bits of a TTI out after its last chip | 30,000 cycles | 13,579 | bench `sustained`, sign-off goals |
| static IR drop per rail | 3% | 0.029% (fed at every TopMetal1 pin) | sign-off ir |
| starting utilization | 54% | 54.0% at the floorplan, 56.3% placed | flow, sign-off placement |
| idle power against sustained | 15% | 11.7% | `make power`, run power-04 |
| partial power against sustained | 40% | 38.9% | `make power`, run power-04 |
| flops behind clock gates | 85% | 99.8% (5,855 of 5,867) | `make gated-flops` |
| standard-cell and SRAM power, sustained | | 4.21 mW | sign-off power |
| port registers off the mean clock arrival | 500 ps (sign-off), 300 ps with gates (own) | 0.145 ns sign-off, 0.262 ns own | sign-off clocks, `make port-skew` |
| DRC, LVS, antennas, routing | clean | 0 violations, LVS 12 of 12 | sign-off drc, lvs, antenna, routing |
| coverage of lines and branches | 90% | 98.8%, 97.7% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 86.7%, 75% | sign-off mutants, run mutants-01 |
| final netlist against the RTL and the synthesized netlist | equal | equal (rtl 7 of 7, equiv 6 of 6) | sign-off rtl, equiv |
| scan shift through every chain | all chains | 9 chains, 5,857 flops, 0 mismatches | `make scan-routed` |
| four-state reset check | no unknown control output | pass on the RTL, synthesized and routed netlists | `make fourstate`, `make fourstate-routed` |

The power ratios count standard-cell power at the typical corner from
gate-level simulation of the routed netlist with one nominal extraction. The
rtl check proves 5,588 of the 5,879 register next states and compares the
other 291 (such as the fingers' multiply-accumulate terms) over 64 random runs of
20,000 cycles, which is not a proof. DRC did not check density, and metal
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
