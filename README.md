# Cieza-IFU

Cieza-IFU is the instruction fetch unit of a multithreaded RV32IM automotive
controller. It holds the fetch address, 16-entry return stack, 16-entry
instruction queue and 4-entry branch-record queue of each of its six hardware
threads, a 16 KB two-way instruction cache that refills over a 64-bit AXI4
read port, and a branch predictor (a 512-entry target-address cache and 4,096
two-bit counters) whose predicted-taken branches are folded out of the
instruction stream. Decode receives two instructions and one branch record
of one thread per cycle, and a fetch that the bus answers with an error
reaches decode as a fault group. The block is one flat level, `cieza_ifu`,
in sky130hd at 104 MHz, with 13 SRAM macros in a 4:1 strip.

![Routed layout](doc/images/routed_layout.png)

The picture shows layout L27, the routed base of this revision, drawn by
`make readme-picture`, which also copies the global route's congestion map
to `doc/images/congestion_map.png`. `make signoff` from a clean checkout of
commit `c9691fc` rebuilt it, laid out both ECO revisions on it and ran the
whole sign-off command on each (run record *Release sign-off*). The block
is **not signed off**: setup misses on the base and both revisions, the
clock bounds of the plan and the room for ECO 2 miss, and in that run ECO
2 also missed slew and load at 40 pins of its own cells. Each sign-off miss
stands in `signoff/pending` with its figure. The verdicts are SIGNOFF OPEN
for the base (29 checks pass) and for ECO 1 (29 pass), and SIGNOFF FAIL for
ECO 2 (28 pass), with every failing item listed. Releases 1.0 (tag `v1.0`,
layout L16), 1.1 (tag `v1.1`, layout L21) and 1.2 (layout L25) are
described in the same record.

## Targets and results

Base revision, layout L27, whole sign-off run of the release (`--record`,
figures in `runs/signoff.csv`) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 9.615 ns, slack >= 0 | `func` -1.1573 ns, 469 of 36,796 endpoints, 131.4 ns in all (`u_fold.f4_record_valid` to `u_decode_out.source1[3]`); `shift` met | sign-off, L27 |
| Reset recovery and removal | slack >= 0 | met in both modes, recovery +0.472 ns at ss in `func` | sign-off, L27 |
| Hold, 50 ps uncertainty | slack >= 0 at every corner | met in both modes, +0.123 ns at ff | sign-off, L27 |
| Slew and load | Liberty's and the SDC's limits | no miss | sign-off, L27 |
| Clock pins' slew | 150 ps at tt | no pin over, worst 127.11 ps | sign-off, L27 |
| Clock insertion and skew | at most 3.5 ns and 0.25 ns at ss (design review L3) | extracted routes: `clk` 4.559 ns latest, 0.469 ns of skew with the memory pins, `axi_clk` skew 0.109 ns (`make check-clocks-routed`, CI); sign-off: `clk` 4.505 ns and `axi_clk` 4.577 ns mean arrival, 0.49 ns of skew, 0.227 ns at the port registers | clock report and sign-off, L27; *Clock tree* |
| Routing | no router violation, open or short; met1 to met4 | 0 violations, 0 antenna faults; global route 7,947 tracks over after its first pass | sign-off, L27 |
| DRC and LVS | clean | DRC clean (236 KLayout rules, 0 markers, density not checked), LVS clean (224,959 instances, 63,349 nets, 591 ports); the memories are the kit's black boxes | sign-off, L27 |
| Decode throughput on hits, six threads | >= 2.0 per cycle | 2.000 per cycle | bench `+test=workload`, sign-off L27 |
| Resteer to decode on a hit | <= 7 cycles | 6 cycles | bench `+test=workload`, sign-off L27 |
| One thread on straight code | 2.0 per cycle | 1.992 per cycle | bench `+test=single`, sign-off L27 |
| Fetch errors | reported, no endless refetch | fault group on `dec_fault`, tested with SLVERR and DECERR mid-traffic | bench `+test=fetch_fault`, sign-off L27 |
| Size | about 75,000 cells, `THREADS` 2 to 6 | 42,237 logic cells at `THREADS` = 6, the highest accepted | sign-off `size`, L27 |
| Outline | 4:1, fixed at RTL freeze from 54% starting utilization | core 4,700.28 x 1,175.04 um, die 4,720.52 x 1,196.80 um (5,649,518 um2, the locked limit is 5,649,600) | *Cieza-IFU plan*, Floorplan |
| Static IR drop | <= 3% per rail, 5 mW per macro | `VPWR` 1.32% (23.7 mV), `VGND` 1.27% (22.9 mV), fed over the 86 met5 strap ends of each rail | sign-off, L27 |
| Power on the workload | no target | 233.3 mW at tt: 98.4 mW in the cells (46.1 mW of it in the clock tree) and 134.9 mW in the 13 memories. The memories' views charge 13.8 pJ on every edge of each port's clock of a 2 KB memory (5.74 mW each at 104 MHz, 3.99 and 3.91 mW for the 1 KB ones), 69.8 mW in all, and the sign-off limits add 5 mW for each memory on top (65 mW) | sign-off, L27 |
| Coverage | 90% of lines and branches | 100% of lines (897 of 897), 98.84% of branches (341 of 345) | sign-off, L27 |
| Mutants caught | 85% of all, 70% in control | 30 of 30 over all modules, 19 of 20 in control logic; 5 and 17 set aside by the command's rule, and 91 survives (proof in run record *Bench quality*) | sign-off, L27 |
| Equivalence of the routed netlist | proved | routed netlist equal to synthesis at 402 outputs, 15,461 registers and 738 memory inputs, with `scan_en` and `test_mode` at 0; synthesis equal to the RTL (`rtl`); the routed netlist equal to the RTL in CI | sign-off `equiv`, L27; CI |
| ECO 2 room on the base | >= 0.3 ns at ss | -1.410 ns at `u_tac_hi.u_macro/addr1[3]`: the `ex_` input delay, 1.993 ns of the base's buffers on the decode's inputs, the revision's decode and select (1.42 ns) and 1.583 ns of trunk (L25: -1.269 ns) | `reports/final.rpt` of L27; *ECO layout* |

Figures that rest on the SRAMs' typical-only timing views are estimates.

### ECO revisions

Both revisions are laid out by `make` on the base's routed layout and signed
off with their own configurations in the same release run.

| | ECO 1: no-fold bit | ECO 2: restart in the resteer's cycle |
|---|---|---|
| Bench on the patched RTL | sign-off bench 16 of 16 items; `decode_ipc` 2.000, 1.985 with one thread's bit set, `resteer_cycles` 6; 100% of lines, 98.85% of branches, mutants 30 of 30 and 19 of 20 in control (91 survives) | sign-off bench 16 of 16 items, the resteer-order test of design review E4 included; `decode_ipc` 2.000, `resteer_cycles` 5 (goal at most 5); 100% of lines, 98.89% of branches, mutants 30 of 30 and 19 of 20 in control (91 survives) |
| Equivalence, routed netlist to patched RTL | equal (`equiv`: routed to synthesized netlist; `rtl`: synthesized netlist to patched RTL) | equal (`equiv` and `rtl`, as for ECO 1) |
| Layout on L27 | 125 instances changed by the layout script's count, 124 by sign-off's (limit 400), 0 router violations, 0 antenna nets | 395 instances by the layout script's count, 382 by sign-off's (limit 400), after the script took 30 of setup repair's buffers off paths with slack to stay within the limit; 0 router violations, 0 antenna nets |
| Sign-off | SIGNOFF OPEN, 29 checks pass; setup -1.1593 ns on 485 endpoints (the base's path); no slew or clock pin miss (worst 127.86 ps); IR 1.33% and 1.28%, 234.5 mW | SIGNOFF FAIL, 28 checks pass; setup -2.1345 ns on 612 endpoints (`u_counter.u_macro/dout1[5]` to `u_fetch.f1_own[3]`); slew over 1.5 ns at 39 pins of its cells (worst 1.562 ns) and one load over, from the buffers that the script took off (fix below); no clock pin over (worst 133.86 ps); IR 1.32% and 1.28%, 234.0 mW |

## What is open

- Setup misses by 1.1573 ns at ss on 469 endpoints (131.4 ns in all): the
  decode choice's deep logic from F4's counts and the queue heads into the
  decode output's source selects, and the resteer paths from the `ex_`
  inputs and `dec_ready` into the fetch addresses, queues and decode choice
  across the spine. Each input path loses 0.4 to 0.6 ns to the derated clock
  insertion. Three attempts are recorded without closure (clock structure,
  placement by wire length, routed repair rounds), and L27's higher repair
  effort halved the total against L25 (run record *Route closure*). A decode
  choice without count adders came out 0.7 ns worse in the flow and was not
  kept.
- The clock's insertion (4.559 ns) and skew (0.469 ns) at ss miss the
  plan's bounds of 3.5 and 0.25 ns. The registers under one tap alone spread
  by up to 0.27 ns, and a balance of the taps on the extracted routes (L23)
  cost setup (run record *Clock tree*).
- Global routing overflows by 7,947 tracks after its first pass, before
  detailed routing, which ends clean.
- The room for ECO 2 on the base is -1.410 ns against the 0.3 ns asked
  (1.993 ns of it in the base's buffers on the revision's inputs), and ECO
  2's worst setup is -2.1064 ns on 615 endpoints. Its layout takes 397 of
  its 400 instances by the script's count, after the script took 30 of
  setup repair's buffers off the paths with the most slack (run record *ECO
  layout*).
- In the release run, ECO 2 missed slew at 39 pins and load at one pin,
  where the trim had taken off a buffer of many pins. The layout script now
  keeps such buffers and repairs slew after the trim (commit `127d5a2`), and
  sign-off's electrical, slack, clock and frozen checks on the new ECO 2
  layout pass but for setup. The whole sign-off was not run again on it.
- Mutant 91 (the lock write's urgent flag without a reset) survives. It
  changes no output, since every input that could read it is held by the
  same reset, but the sign-off command's prover did not settle it in its
  time (run record *Bench quality*).

- The locked limits plan 100,000 cells where the requirements plan about
  75,000; the size check passes under either (42,288 logic cells), and the
  item stays listed as `limits.cells`.

Each sign-off miss and clock bound stands in `signoff/pending` with its
figure; the room for ECO 2 is the flow's own estimate, kept open in design
review row L2. The review table is
the *Cieza-IFU design review* in `doc/`, and the run table is *Runs* in
`runs/`. The block is one flat level, so flat timing across a hierarchy does
not apply.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It builds the run-time memory views, runs the
sign-off command's lock, design, bench, coverage and mutant checks, then
synthesis and the layout at full size through detailed routing to GDS, the
floorplan check, the clock report's bounds on the routed layout, the
sign-off command's early check on the placed design, its sdc, constrained,
macros, grid, routing and slack checks on the routed layout, and the
equivalence check of the routed netlist. A sign-off item, floorplan item or
clock bound that fails passes CI only if `signoff/pending` lists it. At
commit `0a07d11` it passed all 9 steps in a fresh clone with an empty HOME
in 13 minutes, and the layout that it built has the same final DEF as
layout L27 and the release run (sha256 `3ceb804f...`).

    make signoff

rebuilds the block from a clean checkout to GDS, writes the hand-off views,
runs the project's own checks (`make checks`: scan shift through every chain,
four-state reset, clock arrival and the design targets), lays out both ECO
revisions on the routed base, and runs the whole sign-off command on the
base and then on each revision, one run at a time. `make check-clocks-routed` gives the
clock report on the extracted routes at ss, tt and ff. `make views` writes the GDS, abstract LEF, Liberty models
at ss, tt and ff, netlists with and without supplies, SPEF per corner and SDC
per mode; the LEF and Liberty are committed in `views/`. The ECO revisions
build with `make eco1-gds`, `make eco2-gds`, `make eco1-bench`,
`make eco1-equivalence` and their ECO 2 twins, and sign off with
`signoff/cieza_ifu_eco1.toml` and `signoff/cieza_ifu_eco2.toml`. Other
targets: `make synth`, `make place report`, `make cts`, `make global-route`,
`make route`, `make gds`, `make outline`, `make check-floorplan`,
`make checks-bad-inputs` and `make readme-picture`.

The project needs the installed sign-off command `signoff`, the sky130A PDK
with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`, and the
tools that the README in `tools/` lists with their versions and the steps
they run. Only `tools/` names them.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/`, `scripts/` | layout stages, ECO layout, views and the project's own checks |
| `eco/` | the ECO revisions' RTL and bench patches and their build |
| `views/` | committed abstract and timing models of the base |
| `tools/` | tool command lines, synthesis script, layout hooks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | plan (specification), interface, microarchitecture, design review, integration notes |
| `runs/` | run table and run records |
