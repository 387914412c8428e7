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

The picture shows layout L25, the routed base of this revision (RTL
`d3b79b9`), drawn by `make readme-picture`, which also copies the global
route's congestion map to `doc/images/congestion_map.png`. `make signoff`
from a clean checkout of commit `cecc4e4` rebuilt it, laid out both ECO
revisions on it and ran the whole sign-off command on each (run record
*Release sign-off*). The block is **not signed off**: setup misses on the
base and both revisions, the clock bounds of the plan and the room for
ECO 2 miss, and ECO 2 also misses its resteer-order test. Each sign-off
miss stands in `signoff/pending` with its figure. The verdicts are SIGNOFF
OPEN for the base (29 checks pass), for ECO 1 (29 pass) and for ECO 2 (25
pass), with every failing item listed. Releases 1.0 (tag `v1.0`, layout
L16) and 1.1 (tag `v1.1`, layout L21) are described in the same record.

## Targets and results

Base revision, layout L25, whole sign-off run of the release (`--record`,
figures in `runs/signoff.csv`) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 9.615 ns, slack >= 0 | `func` -1.145 ns, 609 of 36,291 endpoints (`ex_op[0]` to `u_decode_out.dec_valid[1]`); `shift` met | sign-off, L25 |
| Reset recovery and removal | slack >= 0 | met in both modes | sign-off, L25 |
| Hold, 50 ps uncertainty | slack >= 0 at every corner | met in both modes, +0.106 ns at ff | sign-off, L25 |
| Slew and load | Liberty's and the SDC's limits | no miss | sign-off, L25 |
| Clock pins' slew | 150 ps at tt | no pin over, worst 131.7 ps | sign-off, L25 |
| Clock insertion and skew | at most 3.5 ns and 0.25 ns at ss (design review L3) | extracted routes: `clk` 4.627 ns latest, 0.509 ns of skew with the memory pins, `axi_clk` skew 0.055 ns (`make check-clocks-routed`); sign-off: `clk` 4.57 ns and `axi_clk` 4.91 ns mean arrival, 0.55 ns of skew, 0.28 ns at the port registers | clock report and sign-off, L25; *Clock tree* |
| Routing | no router violation, open or short; met1 to met4 | 0 violations, 0 antenna faults; global route 12,852 tracks over after its first pass | sign-off, L25 |
| DRC and LVS | clean | DRC clean (236 KLayout rules, 0 markers, density not checked), LVS clean (227,275 instances, 63,370 nets, 591 ports); the memories are the kit's black boxes | sign-off, L25 |
| Decode throughput on hits, six threads | >= 2.0 per cycle | 2.000 per cycle | bench `+test=workload`, sign-off L25 |
| Resteer to decode on a hit | <= 7 cycles | 6 cycles | bench `+test=workload`, sign-off L25 |
| One thread on straight code | 2.0 per cycle | 1.992 per cycle | bench `+test=single`, sign-off L25 |
| Fetch errors | reported, no endless refetch | fault group on `dec_fault`, tested with SLVERR and DECERR mid-traffic | bench `+test=fetch_fault`, sign-off L25 |
| Size | about 75,000 cells, `THREADS` 2 to 6 | 42,288 logic cells at `THREADS` = 6, the highest accepted | sign-off `size`, L25 |
| Outline | 4:1, fixed at RTL freeze from 54% starting utilization | core 4,700.28 x 1,175.04 um, die 4,720.52 x 1,196.80 um (5,649,518 um2, the locked limit is 5,649,600) | *Cieza-IFU plan*, Floorplan |
| Static IR drop | <= 3% per rail, 5 mW per macro | `VPWR` 1.36% (24.5 mV), `VGND` 1.31% (23.6 mV), fed over the 86 met5 strap ends of each rail | sign-off, L25 |
| Power on the workload | no target | 230.1 mW at tt: 95.3 mW in the cells (44.3 mW of it in the clock tree) and 134.8 mW in the 13 memories. The memories' views charge 13.8 pJ on every edge of each port's clock of a 2 KB memory (5.74 mW each at 104 MHz, 3.99 and 3.91 mW for the 1 KB ones), 69.8 mW in all, and the sign-off limits add 5 mW for each memory on top (65 mW) | sign-off, L25 |
| Coverage | 90% of lines and branches | 100% of lines (879 of 879), 98.81% of branches (332 of 336) | sign-off, L25 |
| Mutants caught | 85% of all, 70% in control | 30 of 30 over all modules, 19 of 20 in control logic; 5 and 17 set aside by the command's rule, and 91 survives (proof in run record *Bench quality*) | sign-off, L25 |
| Equivalence of the routed netlist | proved | routed netlist equal to synthesis at 402 outputs, 15,446 registers and 738 memory inputs, with `scan_en` and `test_mode` at 0; synthesis equal to the RTL (`rtl`); the routed netlist equal to the RTL in CI | sign-off `equiv`, L25; CI |
| ECO 2 room on the base | >= 0.3 ns at ss | -1.269 ns at `u_tag_w1.u_macro/csb1`: the `ex_` input delay, 1.922 ns of the base's buffers on the decode's inputs, the revision's decode and select (1.42 ns) and 1.563 ns of trunk; the estimate left the input buffers out until L24 (+0.389 ns on L21, where the routed ECO 2's own path missed by 1.356 ns) | `reports/final.rpt` of L25; *ECO layout* |

Figures that rest on the SRAMs' typical-only timing views are estimates.

### ECO revisions

Both revisions are laid out by `make` on the base's routed layout and signed
off with their own configurations in the same release run.

| | ECO 1: no-fold bit | ECO 2: restart in the resteer's cycle |
|---|---|---|
| Bench on the patched RTL | sign-off bench 16 of 16 items; `decode_ipc` 2.000, 1.985 with one thread's bit set, `resteer_cycles` 6; 100% of lines, 98.82% of branches, mutants 30 of 30 and 19 of 20 in control (91 survives) | sign-off bench 15 of 16 items: `run/test=review_fetch` fails at the resteer-order test of design review E4, as listed; `decode_ipc` 2.000, `resteer_cycles` 5 (goal at most 5); coverage and mutants cannot be measured while that run fails |
| Equivalence, routed netlist to patched RTL | equal (`equiv`: routed to synthesized netlist; `rtl`: synthesized netlist to patched RTL) | equal (`equiv` and `rtl`, as for ECO 1), after the fix of the difference step (run record *ECO layout*) |
| Layout on L25 | 114 instances changed by the layout script's count, 113 by sign-off's (limit 400), 0 router violations after the script routed the 39 nets of the router's 26 violations again, 0 antenna nets | 381 instances changed by the layout script's count, 377 by sign-off's (limit 400), 0 router violations, 0 antenna nets |
| Sign-off | SIGNOFF OPEN, 29 checks pass; setup -1.2478 ns on 632 endpoints (the base's path, `ex_op[0]` to `u_decode_out.dec_valid[1]`); no slew or clock pin miss (worst 146.22 ps); IR 1.37% and 1.32%, 231.4 mW | SIGNOFF OPEN, 25 checks pass; setup -2.4389 ns on 759 endpoints (`u_memory.u_axi_up_sync.q` to `u_fetch.f1_own[3]`), the E4 test in bench and gate-level runs, coverage and mutants; no slew or clock pin miss (worst 131.69 ps); IR 1.37% and 1.32%, 230.9 mW |

## What is open

- Setup misses by 1.145 ns at ss on 609 endpoints: the resteer paths from
  the `ex_` inputs and `dec_ready` into the fetch addresses, queues and
  decode choice across the spine, the decode choice's deep logic from the
  queue heads, and the counter's read into the decode output. Each input
  path loses 0.4 to 0.6 ns to the derated clock insertion. Three attempts
  are recorded without closure (clock structure, placement by wire length,
  routed repair rounds); L25's clock root at the port gained 0.19 ns
  against L21 (run record *Clock tree*).
- The clock's insertion (4.627 ns) and skew (0.509 ns) at ss miss the
  plan's bounds of 3.5 and 0.25 ns. The registers under one tap alone spread
  by up to 0.27 ns, and a balance of the taps on the extracted routes (L23)
  cost setup (run record *Clock tree*).
- Global routing overflows by 12,852 tracks after its first pass, before
  detailed routing, which ends clean.
- The room for ECO 2 on the base is -1.269 ns against the 0.3 ns asked,
  now that the estimate counts the base's buffers on the revision's inputs
  (1.922 ns on L25), and ECO 2's worst setup is -2.4389 ns on 759
  endpoints. Its layout takes 381 of its 400 instances. Its new flops now go
  to a clock leaf with room after legalization, and no clock pin passes
  150 ps (run record *ECO layout*).
- The decode port serves restarting threads round-robin where the ECO 2
  section of the interface asks for resteer order, so two resteers with a
  held decode offer can miss their bound (design review E4). The ECO 2
  bench's test of it fails, so the revision's bench and gate-level runs miss
  and its coverage and mutants cannot be measured. Two designs of the order
  inside ECO 2 passed the bench but needed 450 to 816 instances against 400
  (run record *ECO layout*).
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
commit `dcffecc` it passed all 9 steps in a fresh clone with an empty HOME,
in 33 minutes of steps beside a release run (1,105 s of them in the layout),
and the layout that it built has the same final DEF as layout L25 and the
release run (sha256 `949f80a7...`).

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
