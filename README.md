# nene-edch

nene-edch is the HSUPA E-DPDCH multicode demodulator and HARQ front end of a
NodeB baseband chip. One copy serves one E-DCH user at up to 2xSF2+2xSF4 on a
2 ms TTI: it despreads the multicode set and the control channels with
`NUM_FINGERS` rake fingers over both antennas, decodes the E-DPCCH, and turns
each TTI into chase-combined soft-bit triplets for the turbo decoder. The chip
holds eight copies. The block, `nene_edch`, is hardened flat on IHP SG13G2 at
85 MHz with eight SRAM macros. Release 2.1, a new layout that also receives
the E-DCH blocks that a 3GPP user fills by repetition, is signed off by its
whole and release runs.

![Layout of nene_edch](doc/layout.png)

The picture is made by `make picture` from the routed layout of commit
f44d1c5: the six 2048-word SRAMs in two rows with their pins facing the
central band, the delay line and the E-TFCI table in the band, the logic in
its west and middle part, and the power grid over all. Fill is not drawn.

**Release 2.1: signed off.** `make signoff RECORD=--record` in a clean
checkout of commit f44d1c5, with an empty build folder and the locked limits
beside it, passed all 14 of its stages, and sign-off's whole run gave
SIGNOFF PASS, 31 passed; the density configuration's run on the same build
gave SIGNOFF OPEN with TM2.c its one open item, and the release run
(`make signoff-release`) gave SIGNOFF PASS, 32 passed, with all eight
planted faults caught (run record signoff-12). The figures
below come from that build, and later commits change documents and run
records only. Release 2.1 takes E-TFCI entries with `np = 3 nt - Nch`
below zero, for blocks that the HARQ rate matching stage of TS 25.212 fills
by repetition, which release 2.0 dropped. Everything else is release 2.0's:
3GPP pilots, E-DPCCH code, rate matching and bit collection, nested code
sets, mode SDCs with propagated clocks, and release 1.1's handling of early
start markers. Every mask changes, so chip integration takes it as a new
block. The release notes (*nene-edch release 2.1*, in `doc/`) give the
change and the hand-off set with its hashes.

Release 2.0 (commit b5eda2f, run record signoff-11) was signed off by its
whole run, never had a release run, and is replaced by release 2.1. Release
1.0 (commit a48b86c, run record signoff-09) is signed off and superseded.
Release 1.1, its metal-only ECO, was never signed off; its scripts stay in
`eco/`, `scripts/eco/` and `tools/eco.mk` and are built at commit b760069.

The block is signed off as a plain block: the kit's main and extra DRC rules
and LVS run on the filled GDS. The kit's density rules are rules of the
chip, and they run on the same GDS in a second configuration,
`nene_edch-density`, where every density rule passes but TopMetal2's
(TM2.c). That layer belongs to the chip, which must fill it over the block,
so the row stays open there with a `tool:` reason, and the block's own check
that its GDS holds no TopVia2 or TopMetal2 shape stands in for it.

Closed: timing in both modes at both corners, port budgets and skew,
electrical rules, DRC and LVS, static IR drop (also under the chip's straps),
the power ratios within the specification's limits, flops behind clock
gates, scan, equivalence, coverage and mutants at their bars, the committed
hand-off views, the hand-off set and its constraints.

Open:

- TM2.c in the density configuration, for the chip to meet with its own
  TopMetal2 fill.
- The partial power ratio, 38.1%, misses the closure goal of 37.5% (limit
  40%).
- The sign-off bench took 60 to 84 s of runs, against sign-off's advice of
  40 s.
- The block demodulates the E-DPDCH at SF2 and SF4 only, so a user's small
  blocks at SF8 to SF256 are not received.
- The weaknesses listed in the release notes and the integration notes.

The outline was computed from the frozen netlist of release 1.0, a 1.5:1
core at 54% starting utilization, and is fixed: core 3177.60 um x 2116.80
um, die 3197.76 um x 2139.48 um (6.842 mm2, the locked die-area goal).

## Targets and results

Figures from run record signoff-12: `make signoff RECORD=--record` in a
clean checkout of commit f44d1c5 with the locked limits beside it, that is
the project's own checks and the sign-off command's whole run on one build,
and the density run on the same build. `runs/signoff.csv` holds the recorded
figures.

| target | limit | result | source |
|---|---|---|---|
| `core_clk` setup, slow corner, both modes | 11.76 ns (85 MHz), slack >= 0 | +1.773 ns | sign-off slack |
| hold, slow and fast corners | slack >= 0 | +0.090 ns (fast) | sign-off slack |
| logic cells | planned 32,000, ceiling 64,000 | 36,613 (10 fingers, 340 spares) | sign-off size |
| die area | at most 6,841,600 um2 | 6,841,543 um2 | sign-off goals |
| soft bits of a TTI out after its last chip | 30,000 cycles | 13,581 | bench `sustained`, sign-off goals |
| static IR drop per rail, fed at every TopMetal1 pin | 3% | VDD 0.045%, VSS 0.041% | sign-off ir |
| static IR drop per rail, fed only under TopMetal2 straps every 2,000 um | 3% | VDD 0.112%, VSS 0.106%; straps up to 2,129 um apart | `make ir` |
| idle power against sustained | 15% (goal 13.5%) | 12.6%, both start seeds | `make power` |
| partial power against sustained | 40% (goal 37.5%) | 38.1%, both start seeds (goal missed) | `make power` |
| standard-cell and SRAM power, typical corner | | sustained 4.130 + 0.367 mW, partial 1.572 + 0.097 mW, idle 0.519 + 0.010 mW | `make power` |
| nets unknown for most of a power window | none | 0 in every workload and seed | `make power` |
| flops behind clock gates | 85% | 99.8% | `make gated-flops` |
| port registers off the mean clock arrival | 500 ps (sign-off), 300 ps with gates (own, goal 200 ps) | 163 ps sign-off, 196 ps own (`cs_in_*`, slow) | sign-off clocks, `make port-skew` |
| worst slew, data nets | 1.2 ns | 1.06 ns slow (electrical 19 of 19) | sign-off electrical |
| DRC (kit's main and extra rules), LVS, antennas, routing | clean | DRC 0 markers, LVS 12 of 12, antennas and routing clean | sign-off drc, lvs, antenna, routing |
| kit's density rules, in `nene_edch-density` | the chip's | all pass but TM2.c (TopMetal2, the chip's); SIGNOFF OPEN, 30 passed, TM2.c the one open item | sign-off drc, `make signoff-density` |
| TopVia2 and TopMetal2 left to the chip | no shape | none in the filled GDS | `make check-top-layers` |
| coverage of lines and branches | 90% | 99.4%, 98.4% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 86.7% (26 of 30), 80% (16 of 20) | sign-off mutants |
| bench time | 40 s (goal 30 s) | 60 to 84 s (missed) | sign-off bench |
| final netlist against the RTL and the synthesized netlist | equal | equal (rtl 7 of 7, equiv 6 of 6) | sign-off rtl, equiv |
| bench on the final netlist | pass | 24 of 24 | sign-off gatesim |
| committed LEF and timing models | equal to a fresh build | 4 of 4 | sign-off rebuilt |
| timing models against the extracted layout | 10 ps or 1% | within tolerance at every port, slow, typical and fast | `make check-liberty` |
| chip-sum pins face each other across the block | 0 offset | pass, 0 nm | `make check-abutment` |
| scan shift through every chain | all chains | 9 chains, 0 mismatches | `make scan-routed` |
| core reset through the flops' clear arcs | slack >= 0 | setup +2.865 ns (slow), hold +0.649 ns (fast) | `make reset-timing` |
| four-state reset check | no unknown control output | pass on the routed netlist | `make fourstate-routed` |
| planted faults of the own checks | each caught | 6 of 6 in the whole run, 8 of 8 in the release run | sign-off faults |
| hand-off set | complete, hashed | 20 files with their sha256 | `make handoff` |
| hand-off constraints | clocks propagated, budgets from reference pins | pass, func and shift | `make check-handoff-sdc` |
| sign-off | SIGNOFF PASS | whole run: SIGNOFF PASS, 31 passed; release run: SIGNOFF PASS, 32 passed; density configuration: SIGNOFF OPEN, 30 passed, TM2.c open | sign-off |

The power figures count standard-cell power at the typical corner from
gate-level simulation of the routed netlist with the flow's extraction.
Registers and memory words without reset start from random values, with two
start seeds (run record power-08). Three builds that differ only in
placement density spread the ratios by 0.3 points (idle) and 0.6 points
(partial) (run record power-07, from an X start, on release 1.0). The rtl
check proves all but 280 of 20,701 compare points and compares those over
random cycles, which is not a proof.

## Building

The project needs the machine's sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`),
Verilator, patch and Python 3 with NumPy and the KLayout module. The team's
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are listed in the notes in `tools/`.

`build/` is the build folder; on a developer's machine it is a link to a cache
folder. Each stage is redone when the content of its inputs changes.

The build makes one release from `rtl/`, `tb/` and `design.json`, which hold
release 2.1's RTL and bench, release 1.1's changes included. Release 1.1's
metal-only ECO on release 1.0's layout stays in `eco/eco1/` with its sign-off configurations in `eco/eco1/signoff/`. Its
patches no longer apply to `rtl/`, so its targets are built from commit
b760069.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off configurations read, bench, coverage and mutants on the RTL, four-state check, placement, placed-design checks, equivalence of the placed netlist, early sign-off, floorplan and scan checks |
| `make synth` | synthesis and the cell count by module |
| `make place` | floorplan, macros, pins, power grid, scan, placement |
| `make model-check`, `make cases-check` | the model's self-check; the case generator must write exactly the committed cases (both in CI) |
| `make signoff` | every level to GDS, the fill and the views; the project's own checks on the layout (four-state, scan shift, port skew, core reset timing, power ratios, flops behind gates, IR under the chip's straps, timing models, pin abutment, empty TopVia2 and TopMetal2); the sign-off command's whole run of `nene_edch`; then the hand-off set and the check of its constraints |
| `make signoff-release` | the release run on the same build |
| `make signoff-density` | the whole run of `nene_edch-density`, with the kit's density rules |
| `make handoff`, `make check-handoff-sdc` | the hand-off set in `build/handoff/` with its sha256 manifest; the check that its mode SDCs propagate the clocks and take every port budget from a reference pin |
| `make views`, `make views-commit` | the hand-off views into `build/views/`; the LEF and timing models copied into `views/` |
| `make fill` | fill on the final GDS, which sign-off and the views use |
| `make clock-report`, `make tables` | the clock insertion-delay table and the pin, scan and power tables of the integration notes |
| `make model` | the Murphi protocol models (outside CI) |
| `python3 model/test_model.py` | the reference model's self-check |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

The test command is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `nene_edch` |
| `tb/` | the self-checking bench, its SRAM models with the macro clock and read-window checks, and the benches of the own checks |
| `model/` | the bit-exact reference model, the transmitter, the case generator, and the Murphi models |
| `tests/cases/` | bench cases written by the model's generator |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, clock, repair and routing scripts |
| `scripts/` | the project's own checks, the fill, the tables, and the fault plants for sign-off |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface notes, integration notes and their generated tables, design review, protocol models |
| `views/` | the committed LEF abstract and timing models, written by `make views-commit` |
| `eco/` | release 1.1's ECO in `eco/eco1/` (RTL and bench patches, design description, the ECO's logic, its change and names files, its sign-off configurations); trial and faulty change files in `eco/trial/` |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the team's tools |
