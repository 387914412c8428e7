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

The picture shows layout L28, the routed base of this revision, drawn by
`make readme-picture`, which also copies the global route's congestion map
to `doc/images/congestion_map.png`. `make signoff` from a clean checkout of
commit `a063f5e` rebuilt it, laid out both ECO revisions on it and ran the
whole sign-off command on each (run record *Release sign-off*). The block
is **not signed off**: setup misses on the base and both revisions, and the
clock bounds of the plan and the room for ECO 2 miss; ECO 2 also fails one
bench test (below). Each sign-off miss stands in `signoff/pending` with its
figure. The verdicts are SIGNOFF OPEN for the base (28 checks pass; the
lock check, which needs the locked limits beside the clone, was run apart
and passes), SIGNOFF OPEN for ECO 2 (24 pass; bench, gate-level runs,
coverage and mutants open on one test) and, in a whole run of its own at
commit `1023239` after a fix of its clock leaves, SIGNOFF OPEN for ECO 1
(28 pass). In the release run ECO 1 had failed the clock pins' slew (20
pins, worst 194.53 ps against 150).

L28 carries five mends of the RTL, the memory views and the constraints
against layout L27 (design review D1 to D5): missing threads take the
refill in the order of their first misses, a restarting thread's first
transfer leaves the decode round-robin in place, both sides of the crossing
count four beats per burst, each reset clears the other domain's side of
the crossing in step with that domain's clock, and the memories' data,
select and write-enable inputs are held to the 0.5 ns of their views (run
record *Base mends and layout L28*). The ECO patches and layout of L27 stay
in `eco/l27/`, outside the build; they apply to the tree of commit
`8c987d3`. Releases 1.0 (tag `v1.0`, layout L16), 1.1 (tag `v1.1`, layout
L21) and 1.2 (layout L25) and the run of L27 are described in the release
record.

## Targets and results

Base revision, layout L28, whole sign-off run of the release (`--record`,
figures in `runs/signoff.csv`) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 9.615 ns, slack >= 0 | `func` -1.2403 ns, 322 of 36,471 endpoints, 119.6 ns in all (`u_counter.u_macro/dout1[3]` to `u_decode_out.source0[6]`); `shift` met | sign-off, L28 |
| Reset recovery and removal | slack >= 0 | met in both modes, recovery +1.684 ns at ss in `func` | sign-off, L28 |
| Hold, 50 ps uncertainty | slack >= 0 at every corner | met in both modes, +0.028 ns at ff | sign-off, L28 |
| Slew and load | Liberty's and the SDC's limits, 0.5 ns at the memories' data, select and write-enable inputs | no miss | sign-off, L28 |
| Clock pins' slew | 150 ps at tt | no pin over, worst 140.32 ps | sign-off, L28 |
| Clock insertion and skew | at most 3.5 ns and 0.25 ns at ss (design review L3) | extracted routes: `clk` 4.815 ns latest, 0.747 ns of skew with the memory pins (registers 4.234 to 4.815 ns, memory clock pins 4.069 to 4.762 ns), `axi_clk` skew 0.057 ns (`make check-clocks-routed`, CI); sign-off: 0.213 ns at the port registers | clock report (CI) and sign-off, L28; *Clock tree* |
| Routing | no router violation, open or short; met1 to met4 | 0 violations, 0 antenna faults; global route 8,087 tracks over after its first pass | sign-off, L28 |
| DRC and LVS | clean | DRC clean (236 KLayout rules, 0 markers, density not checked), LVS clean (223,244 instances, 63,666 nets, 591 ports); the memories are the kit's black boxes | sign-off, L28 |
| Decode throughput on hits, six threads | >= 2.0 per cycle | 2.000 per cycle | bench `+test=workload`, sign-off L28 |
| Resteer to decode on a hit | <= 7 cycles | 6 cycles | bench `+test=workload`, sign-off L28 |
| One thread on straight code | 2.0 per cycle | 1.992 per cycle | bench `+test=single`, sign-off L28 |
| Fetch errors | reported, no endless refetch | fault group on `dec_fault`, tested with SLVERR and DECERR mid-traffic and with misplaced `m_axi_rlast` | bench `+test=fetch_fault`, `+test=burst_last`, sign-off L28 |
| Size | about 75,000 cells, `THREADS` 2 to 6 | 42,501 logic cells at `THREADS` = 6, the highest accepted | sign-off `size`, L28 |
| Outline | 4:1, fixed at RTL freeze from 54% starting utilization | core 4,700.28 x 1,175.04 um, die 4,720.52 x 1,196.80 um (5,649,518 um2, the locked limit is 5,649,600) | *Cieza-IFU plan*, Floorplan |
| Static IR drop | <= 3% per rail, 5 mW per macro | `VPWR` 1.33% (24.0 mV), `VGND` 1.29% (23.2 mV), fed over the 86 met5 strap ends of each rail | sign-off, L28 |
| Power on the workload | no target | 232.1 mW at tt (L27: 233.3 mW, 134.9 mW of it in the 13 memories, whose views charge 13.8 pJ on every clock edge of each port of a 2 KB memory and to which the sign-off limits add 5 mW each) | sign-off, L28 |
| Coverage | 90% of lines and branches | 100% of lines (949 of 949), 99.45% of branches (361 of 363) | sign-off, L28 |
| Mutants caught | 85% of all, 70% in control | 29 of 30 over all modules, 19 of 20 in control logic; 2 set aside by the command's rule, and 3 and 91 survive (below). The release run, before `+test=return_depth`, caught 28 of 30, with 32 surviving as well | function check of `0514f58` (`--only design,bench,gatesim,coverage,mutants`); *Bench quality*, Return stack entries |
| Equivalence of the routed netlist | proved | routed netlist equal to synthesis at 402 outputs, 15,503 registers and 738 memory inputs, with `scan_en` and `test_mode` at 0; synthesis equal to the RTL (`rtl`); the routed netlist equal to the RTL in CI | sign-off `equiv`, L28; CI |
| ECO 2 room on the base | >= 0.3 ns at ss | -1.913 ns at `u_data_w1_s2.u_macro/addr1[3]`: the `ex_` input delay, 2.111 ns of the base's buffers on the decode's inputs, the revision's decode and select and 1.803 ns of trunk (L27: -1.410 ns) | `reports/final.rpt` of L28; *ECO layout* |

Figures that rest on the SRAMs' typical-only timing views are estimates.

### ECO revisions

Both revisions are laid out by `make` on the base's routed layout and signed
off with their own configurations.

| | ECO 1: no-fold bit | ECO 2: restart in the resteer's cycle |
|---|---|---|
| Bench on the patched RTL | sign-off bench 16 of 16 items; `decode_ipc` 2.000, `resteer_cycles` 6; 100% of lines, 99.46% of branches, mutants 28 of 30 and 19 of 20 in control | sign-off bench 15 of 16 items: `review_update` fails (What is open); `decode_ipc` 2.000, `resteer_cycles` 5 (goal at most 5); coverage, mutants and gate-level runs open on that test |
| Equivalence, routed netlist to patched RTL | equal (`equiv`: routed to synthesized netlist; `rtl`: synthesized netlist to patched RTL) | equal (`equiv` and `rtl`, as for ECO 1) |
| Reset clear watch on the patched tree | 3 of 3 seeds pass | 3 of 3 seeds pass |
| Layout on L28 | 81 instances changed by the layout script's count (limit 400), 0 router violations, 0 antenna nets | 387 instances by the layout script's count, after the script took 7 of setup repair's buffers off; 0 router violations, 0 antenna nets |
| Sign-off | SIGNOFF OPEN, 28 checks pass (whole run of commit `1023239`); setup -1.2725 ns on 346 endpoints (the base's path); no slew or clock pin miss (worst 140.32 ps); IR 1.35% and 1.30%, 233.6 mW | SIGNOFF OPEN, 24 checks pass (release run of `a063f5e`); setup -2.1691 ns on 486 endpoints (`ex_target[5]` to `u_data_w1_s2.u_macro/addr1[3]`); no slew or clock pin miss; IR 1.35% and 1.33%, 234.2 mW |

## What is open

- Setup misses by 1.2403 ns at ss on 322 endpoints (119.6 ns in all): the
  decode choice's deep logic from F4's counts, the counter memory and the
  queue heads into the decode output's source selects, and the resteer
  paths from the `ex_` inputs and `dec_ready` into the fetch addresses,
  queues and decode choice across the spine. Each input path loses 0.4 to
  0.6 ns to the derated clock insertion. Three attempts are recorded
  without closure (clock structure, placement by wire length, routed
  repair rounds, run record *Route closure*). On a trial layout the
  memories' 0.5 ns input slew alone cost 0.67 ns of setup, and L28 with all
  mends ends 0.083 ns worse than L27 with 147 fewer failing endpoints.
- The clock's insertion (4.815 ns) and skew (0.747 ns) at ss miss the
  plan's bounds of 3.5 and 0.25 ns (L27: 4.559 and 0.469 ns). The routed
  repair now adds delay cells to taps that the routes leave more than 0.25
  ns early, which sign-off's port register skew needed (0.521 ns against
  0.5 without them), and that raised the latest arrival. The registers
  under one tap alone spread by up to 0.27 ns (run record *Clock tree*).
- Global routing overflows by 8,087 tracks after its first pass, before
  detailed routing, which ends clean.
- The room for ECO 2 on the base is -1.913 ns against the 0.3 ns asked
  (2.111 ns of it in the base's buffers on the revision's inputs), and
  ECO 2's worst setup is -2.1691 ns on 486 endpoints. Its layout takes 387
  of its 400 instances by the script's count.
- ECO 2 fails `+test=review_update`: on threads 3, 4 and 5, 24 of 114, 36
  of 108 and 25 of 103 loop branches are mispredicted in the test's window
  against its 20% (the base 10 of 122, 15 of 114 and 18 of 109). The
  revision reads a resteered target in the resteer's own cycle, one cycle
  before that resteer's TAC write, and the counter steps that six looping
  threads drop, as the interface allows, fall in another phase since the
  mends. The test is kept. Gate-level runs, coverage and mutants of ECO 2
  stay open with it (run record *Base mends and layout L28*).
- Mutants 3 (`u_fetch.miss_first[2]` stuck at 1 where it releases a waiting
  thread) and 91 (the lock write's urgent flag without a reset) survive on
  the base and on ECO 1. Mutant 3 lets a thread behind another in the
  refill order fetch again while the refill is idle. The interface leaves
  open when such a thread fetches again, so no test of it at the ports can
  tell, and the wasted fetch slots stay unmeasured. Mutant 91 changes no
  output (run record *Bench quality*). Mutant 32 (a bit of
  `gen_thread[0].u_ras.written` inverted), a survivor of the release run,
  is caught by `+test=return_depth`.
- `reset_phase` in sign-off's bench does not catch the mid-cycle clears of
  design review D4 on the unmended RTL: only the project's
  `make check-reset-clears`, whose watch reaches inside the design, does.
- The locked limits plan 100,000 cells where the requirements plan about
  75,000; the size check passes under either (42,501 logic cells), and the
  item stays listed as `limits.cells`.

Each sign-off miss and clock bound stands in `signoff/pending` with its
figure; the room for ECO 2 is the flow's own estimate, kept open in design
review row L2. The review table is the *Cieza-IFU design review* in `doc/`,
and the run table is *Runs* in `runs/`. The block is one flat level, so flat
timing across a hierarchy does not apply.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It builds the run-time memory views and reads back
their slew limits (`make check-memory-pins`), runs the sign-off command's
lock, design, bench, coverage and mutant checks and the reset clear watch
(`make check-reset-clears`), then synthesis and the layout at full size
through detailed routing to GDS, the floorplan check, the clock report's
bounds on the routed layout, the sign-off command's early check on the
placed design, its sdc, constrained, macros, grid, routing and slack checks
on the routed layout, and the equivalence check of the routed netlist. A
sign-off item, floorplan item or clock bound that fails passes CI only if
`signoff/pending` lists it. At commit `a063f5e` it passed all 11 steps in a
fresh clone with an empty HOME in 20 minutes, beside the release run, and
the layout that it built has the same final DEF as layout L28 and the
release run (sha256 `d3ff7cc2...`).

    make signoff

rebuilds the block from a clean checkout to GDS, writes the hand-off views,
runs the project's own checks (`make checks`: the memories' slew limits, scan
shift through every chain, four-state reset, the reset clear watch, clock
arrival and the design targets), runs the reset clear watch on both ECO
revisions' trees, lays out both ECO revisions on the routed base, and runs the whole sign-off command on the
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
