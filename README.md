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

The picture shows layout L16, the routed base of this release (RTL
`d3b79b9`), drawn by `make readme-picture`, which also copies the global
route's congestion map to `doc/images/congestion_map.png`. `make signoff`
from a clean checkout of commit `ea4e65e` rebuilt it, laid out both ECO
revisions on it and ran the whole sign-off command on each (run record
*Release sign-off*). The block is **not signed off**: setup, slew, the clock
pins' slew and the clock bounds still miss, and each miss stands in
`signoff/pending` with its figure. The verdicts are SIGNOFF OPEN for the
base (27 checks pass), for ECO 1 (27 pass) and for ECO 2 (23 pass), with
every failing item listed.

## Targets and results

Base revision, layout L16, whole sign-off run of the release (`--record`,
figures in `runs/signoff.csv`) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 9.615 ns, slack >= 0 | `func` -1.259 ns, 624 of 36,257 endpoints (`ex_thread[2]` to `u_fetch.fetch_pc[17]`); `shift` met | sign-off, L16 |
| Reset recovery and removal | slack >= 0 | met in both modes | sign-off, L16 |
| Hold, 50 ps uncertainty | slack >= 0 at every corner | met in both modes | sign-off, L16 |
| Slew and load | Liberty's and the SDC's limits | 1 slew miss at ss (1.603 ns against 1.5), no load miss | sign-off, L16 |
| Clock pins' slew | 150 ps at tt | 74 of 15,446 pins over, worst 170.6 ps | sign-off, L16 |
| Clock insertion and skew | at most 3.5 ns and 0.25 ns at ss (design review L3) | extracted routes: `clk` 4.755 ns latest, 0.727 ns of skew with the memory pins (0.585 ns over the registers), `axi_clk` skew 0.050 ns (`make check-clocks-routed`); sign-off: 4.71 ns insertion, 0.52 ns of skew, 0.30 ns at the port registers | clock report and sign-off, L16; *Clock tree* |
| Routing | no router violation, open or short; met1 to met4 | 0 violations, 0 antenna faults; global route 9,475 tracks over after its first pass | sign-off, L16 |
| DRC and LVS | clean | DRC clean (236 KLayout rules, 0 markers, density not checked), LVS clean (220,786 instances, 62,491 nets, 591 ports); the memories are the kit's black boxes | sign-off, L16 |
| Decode throughput on hits, six threads | >= 2.0 per cycle | 2.000 per cycle | bench `+test=workload`, sign-off L16 |
| Resteer to decode on a hit | <= 7 cycles | 6 cycles | bench `+test=workload`, sign-off L16 |
| One thread on straight code | 2.0 per cycle | 1.992 per cycle | bench `+test=single`, sign-off L16 |
| Fetch errors | reported, no endless refetch | fault group on `dec_fault`, tested with SLVERR and DECERR mid-traffic | bench `+test=fetch_fault`, sign-off L16 |
| Size | about 75,000 cells, `THREADS` 2 to 6 | 42,373 cells at `THREADS` = 6, the highest accepted | synthesis of `d3b79b9` |
| Outline | 4:1, fixed at RTL freeze from 54% starting utilization | core 4,700.28 x 1,175.04 um, die 4,720.52 x 1,196.80 um (5,649,518 um2, the locked limit is 5,649,600) | *Cieza-IFU plan*, Floorplan |
| Static IR drop | <= 3% per rail, 5 mW per macro | `VPWR` 1.37% (24.7 mV), `VGND` 1.33% (24.0 mV), fed over the 86 met5 strap ends of each rail | sign-off, L16 |
| Power on the workload | no target | 233.4 mW at tt: 98.6 mW in the cells (46.3 mW of it in the clock tree) and 134.8 mW in the 13 memories. The memories' views charge 13.8 pJ on every edge of each port's clock of a 2 KB memory (5.74 mW each at 104 MHz, 3.99 and 3.91 mW for the 1 KB ones), 69.8 mW in all, and the sign-off limits add 5 mW for each memory on top (65 mW) | sign-off, L16 |
| Coverage | 90% of lines and branches | 100% of lines (879 of 879), 98.81% of branches (332 of 336) | sign-off, L16 |
| Mutants caught | 85% of all, 70% in control | 30 of 30 over all modules, 20 of 20 in control logic; 5 and 17 set aside by the command's rule, and 91 set aside by the same rule without proof in this run | sign-off, L16 |
| Equivalence of the routed netlist | proved | routed netlist equal to synthesis at 402 outputs, 15,446 registers and 738 memory inputs, with `scan_en` and `test_mode` at 0; synthesis equal to the RTL (`rtl`) | sign-off `equiv`, L16; CI |
| ECO 2 room on the base | >= 0.3 ns at ss | -1.08 ns (+0.06 ns on L14); the +1.41 ns given for L14 before came from a session whose extraction did not reach the timer | `reports/final.rpt` of L16 |

Figures that rest on the SRAMs' typical-only timing views are estimates.

### ECO revisions

Both revisions are laid out by `make` on the base's routed layout and signed
off with their own configurations in the same release run.

| | ECO 1: no-fold bit | ECO 2: restart in the resteer's cycle |
|---|---|---|
| Bench on the patched RTL | sign-off bench 16 of 16 items; `decode_ipc` 2.000, 1.985 with one thread's bit set, `resteer_cycles` 6; 100% of lines, 98.82% of branches, mutants 30 of 30 and 19 of 20 in control (91 survives) | sign-off bench 15 of 16 items: `run/test=review_fetch` fails at the resteer-order test of design review E4, as listed; `decode_ipc` 2.000, `resteer_cycles` 5 (goal at most 5); coverage and mutants cannot be measured while that run fails |
| Equivalence, routed netlist to patched RTL | equal (`equiv`: routed to synthesized netlist; `rtl`: synthesized netlist to patched RTL) | equal (`equiv` and `rtl`, as for ECO 1) |
| Layout on L16 | 111 instances changed (limit 400), 0 router violations, 0 antenna nets | 228 instances changed by the layout script's count, 221 by sign-off's (limit 400), 0 router violations, 0 antenna nets |
| Sign-off | SIGNOFF OPEN, 27 checks pass; setup -1.3385 ns on 655 endpoints (`ex_thread[2]` to `u_fetch.fetch_pc[17]`), the base's slew pin and 74 clock pins; IR 1.39% and 1.35%, 234.6 mW | SIGNOFF OPEN, 23 checks pass; setup -2.5185 ns on 761 endpoints (`u_memory.u_axi_up_sync.q` to `u_fetch.f1_own[1]`), 2 slew pins, 86 clock pins over 150 ps (worst 182.5 ps), the E4 test in bench and gate-level runs, coverage and mutants; IR 1.39% and 1.34%, 234.2 mW |

## What is open

- Setup misses by 1.259 ns at ss on 624 endpoints: the resteer paths from
  the `ex_` inputs and `dec_ready` into the fetch addresses, queues and
  decode choice across the spine, and the decode choice's deep logic. Each
  input path loses 0.4 to 0.6 ns to the derated clock insertion. Three
  attempts are recorded without closure (clock structure, placement by wire
  length, routed repair rounds).
- The clock's insertion (4.755 ns) and skew (0.727 ns) at ss miss the plan's
  bounds of 3.5 and 0.25 ns. The memory clock pins come out up to 0.5 ns
  early on the extracted routes, and padding them on the global route did
  not help (layout L17, run record *Clock tree*).
- 74 clock pins exceed 150 ps at tt, behind gate copies whose 75 um squares
  hold too much wire; one net breaks the slew limit. Layouts L18 to L20,
  made after the release, split the copies by estimated load and held the
  routed repair to 1.35 ns of slew. L19 cleared both, and L20 brought the
  room for ECO 2 to -0.03 ns, but each of the three lost setup (by 0.06 to
  0.18 ns) and missed recovery in `shift` at the AXI reset bridge, so none
  went into the flow (run record *Clock tree*).
- Global routing overflows by 9,475 tracks after its first pass and 14,287
  after repair, before detailed routing, which ends clean.
- The room for ECO 2 on the base is -1.08 ns against the 0.3 ns asked, and
  ECO 2's own routed setup is -2.519 ns; both revisions carry the base's
  misses.
- The decode port serves restarting threads round-robin where the ECO 2
  section of the interface asks for resteer order, so two resteers with a
  held decode offer can miss their bound (design review E4). The ECO 2
  bench's test of it fails, so the revision's bench and gate-level runs miss
  and its coverage and mutants cannot be measured. The review of the revised
  ECO 2 patch (rows E10 to E16) changed the documents only.
- Mutant 91 (the lock write's urgent flag without a reset) survives. It
  changes no output, since every input that could read it is held by the
  same reset, but the sign-off command's prover did not settle it in its
  time (run record *Bench quality*). New tests catch mutants 22, 93 and 107.

Each miss stands in `signoff/pending` with its figure. The review table is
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
commit `ea4e65e` it passed all 9 steps in a fresh clone with an empty HOME,
in 25 minutes beside the release run (13 of them in the layout), and the
layout that it built has the same final DEF as the release run's base
(sha256 `934b4ee4...`).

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
