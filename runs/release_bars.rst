Release bars: the rtl check alone and under load
================================================

Release 1.0 (commit d1a7f50) gave SIGNOFF PASS in both revisions at the
plain bars and SIGNOFF FAIL at the release bars, on rtl alone (run record
"Release 1.0 sign-off runs"). Those release runs shared the machine with
``make signoff`` and with each other, and that record put the failure down
to the release bars refusing points that rest on random cycles. This
record tests that reading. All runs here were made on 2026-12-26 and 27 in
the project's checkout at f0faa03 (Release 1.0's RTL, flow, constraints
and configurations; later commits change records only), with
``signoff`` 1.6d.

Layout: revision A rebuilt from an empty build folder
-----------------------------------------------------

``make gds`` ran from an empty build folder, 8 threads, 21:52 to 01:17.
Revision B's synthesis and its stages through global route ran beside it
(``make revb-synth``, ``make revb-route``), and the two probes below ran
during revision A's tree and global route. The detailed route took 58 min
45 s (peak 36.2 GB; markers 33,051 at pass 0, then 6,266, 5,132, 164, 11,
2, 1, 1, 0). The eco stage's route from the guides took 1 h 25 min (peak
36.4 GB; 35,040 markers at pass 0, then 6,768, 5,519, 276, 24, 15, 14, 14,
0). The third closure run's record gives 37,029 for that route's pass 0;
its later passes are the same as here, and the final layout's wire length
is the same (826,881 um), so the final layout is taken as Release 1.0's.
The release run's record check below confirms it: all 19 recorded figures
came back within their tolerances.

Revision A at the release bars, alone
-------------------------------------

``signoff run signoff/fulmar_mudl.toml --release -j 8 --out
build/signoff/full``, 01:17:31 to 01:41:50 (24 min 19 s), with no other
job on the machine; largest process 10.5 GB::

    PASS  equiv        6 of 6 items passed, 103 s
    PASS  gatesim      20 of 20 items passed, 893 s
    PASS  mutants      2 of 2 items passed, 1210 s
            note: survivor 9 (all): rtl/fm_clock_gate.sv:9: u_assembler.g_user[0].u_user.u_gate_high.scan_en
                  inverted at pin SE of u_user_queues.u_broadcast_gate.u_icg
    PASS  rtl          7 of 7 items passed, 1349 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
            note: not a full proof: 7 of 55592 compare points rest on 20000 random cycles
                  (u_ru_allocator.free_positions[3], u_ru_allocator.free_positions[4], u_ru_allocator.grown_span[0] and 4 more)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fulmar_mudl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, lock (2 of 2) and record (19 of 19) included: setup
+0.616 ps at SS, hold +1.6 ps at FF, 179.77 mW, 826,881 um of wire,
12,085 um2 of cells, 55,019 synthesized cells. **Revision A of Release 1.0
passes the sign-off command at the release bars.**

What the rtl folder holds (``build/signoff/full/rtl``):

- ``read_verilog-written``: Yosys's own reader stops at once on the
  package (``rtl/fm_pkg.sv:106: ERROR: syntax error, unexpected
  TOK_ID``); that reading is not used.
- ``read_slang-written``: the RTL read by ``read_slang`` with light
  clean-up only, 01:18:05 to 01:18:29. This is the reading compared.
- ``abc.log.cmd``: ``&fraig -x -C 3000; &sat -a -z -C 3000`` on
  ``abc.aig``, written at 01:38:08; ``abc.rest.aig`` holds what it left.
- ``points.txt`` (01:40:01): the 7 undecided registers,
  ``u_ru_allocator.free_positions[3]``, ``[4]``, ``grown_span[0]``,
  ``user_rank[14]``, ``[23]``, ``[27]``, ``[31]``, which then passed 64
  random runs of 20,000 cycles.
- No ``read_slang-optimised`` folder: no second reading was made. No log
  in the folder ends in a time-out or a limit. The 20 minutes between the
  reading and the ABC run leave no log in the folder (the command runs
  its checks side by side, so some of that time may be other checks'),
  and a time-out inside them, if any, cannot be read from the folder.

The seconds that the command prints after each check are the time into
the run at which the check ended, not the check's own duration (they grow
down the listing).

So the release bars accept points that rest on random cycles, with the
note, as the plain bars do. The explanation in the Release 1.0 record was
wrong, and the README, that record and the integration notes now say so.

The failing release runs of Release 1.0 ended rtl 2,864 s (A) and
2,924 s (B) into the run, against 1,349 s here, and their folders held
the second reading (``read_slang-optimised``), in which 1,331 registers
found no match. Those folders are gone with the machine that ran them, so
what they logged cannot be read now; the runs under load below repeat
their failure.

Probes before the layout was done
---------------------------------

A configuration that differs from revision A's only in its database
(``build/floorplan.odb``, before scan insertion), during revision A's tree
and global route:

- ``--only rtl``, 22:04 to 22:07: PASS at 190 s, the same 7 points on
  random cycles, the same two readings, no second reading.
- ``--release`` (which runs every check; ``--only`` is refused with it):
  rtl PASS at 461 s with the same note; the run's verdict was SIGNOFF FAIL
  on the layout checks that an unrouted floorplan cannot pass.

Revision B's configuration with its global-route database
(``build/revb/global_route.odb``), ``--release -j 8``, 01:41:50 to
01:50:57, alone: rtl PASS at 540 s, with 6 of 55,600 points on random
cycles (``free_positions[3]``, ``[4]``, ``user_rank[14]`` and 3 more), the
same two readings and no second reading; equiv, gatesim and mutants
passed; SIGNOFF FAIL on the checks that need a routed layout.

Revision A under load
---------------------

To see whether load alone sends the check to the second reading, three
sign-off runs of revision A's rebuilt final layout were started together at
01:54, as in Release 1.0's release runs: the release bars at -j 4, the
release bars at -j 4 with ``patience = 3`` (a scratch configuration that
differs from revision A's only in that key), and the plain bars at -j 8.
Our own checks of revision A (below) ran beside them from 01:54 to 02:01.

- The run with ``patience = 3`` was killed by the kernel's out-of-memory
  killer after 5 min 34 s (a 7.1 GB sign-off process, with three sign-off
  runs and our checks sharing 47 GB); it gave no verdict. Release 1.0's
  first release run of revision B ended the same way.
- The plain run, 01:54 to 02:25 (31 min 14 s): ``SIGNOFF PASS
  fulmar_mudl: 29 passed``, rtl at 1,716 s with the same 7 points on
  random cycles and the first reading only.
- The release run, 01:54 to 02:46 (52 min 33 s)::

      FAIL  rtl          4 of 6 items passed, 3139 s
              fail registers: 1333 of 17383 registers' next states differ from the RTL:
                   u_assembler.format_user, u_ingress.write_slot, u_assembler.format_data[0], ...
              fail macros: 40 of 3243 macro inputs differ from the RTL:
                   u_payload_buffer.g_bank[3].u_bank.u_macro/addr_in[0], ...
              note: 24 registers of the RTL have no partner: u_assembler.select_user[2], ...
      SIGNOFF FAIL fulmar_mudl (not signed off): 28 passed; failed: rtl;
          not applicable: frozen, antenna, rebuilt, levels, faults

  These are Release 1.0's failing figures, register for register. Its rtl
  folder holds the first reading (``read_slang-written``, read 01:54:38
  to 01:54:40), then a second one, ``read_slang-optimised``, written at
  02:29:09, 34 minutes after the first; at 02:19:59 an ABC run with
  ``-C 100`` had been made. The second reading runs Yosys's coarse
  synthesis and ``opt -full`` on the RTL, after which 1,331 registers and
  40 macro inputs find no partner (``points.txt``: 1,331 unmatched
  registers, 40 unmatched macro inputs, 2 differing and 40 undecided
  registers). Every other check passed.

So the release bars fail rtl on this layout when the run shares the
machine, and pass when it does not. Alone, the first reading was done
(points written) 21 minutes after it was read; under this load it was
still open after 34 minutes, and the command then changed readings. The
command prints no time-out line; that the switch follows a time limit on
the first reading is inferred from these times, not read from a log. The plain
bars under the same load kept the first reading.

The run with ``patience = 3`` was started again at 02:35, beside a plain
run at -j 4 and, until 02:46, the failing release run above; from 02:53 a
run of the CI in a clean clone shared the machine too. Its first reading
was read by 02:37:08; ABC runs with ``-C 100`` followed (the last at
03:08:55), and at 03:12:46, 36 minutes after the first reading, it too
wrote ``read_slang-optimised`` and went on to the second reading. Tripling
every time-out did not keep the check on its first reading. Whatever
makes the switch after about 35 minutes is not a time-out that
``patience`` scales, or not a time-out at all. It ended at 03:29 with
``SIGNOFF FAIL fulmar_mudl (not signed off): 28 passed; failed: rtl``, rtl
at 3,233 s with the same 1,333 registers and 40 macro inputs.

``patience = 3`` was committed to both configurations on this evidence
before the run reached its switch, and taken out again once it had
switched: it does not mend the case it was set for.

What this leaves:

- Revision A passes the sign-off command at the release bars in the run
  alone above.
- A release-bars run of this design must have the machine to itself:
  beside other sign-off runs, the rtl check switches readings after about
  35 minutes, and the second reading fails. The command's documentation
  does not say when it switches readings; this is read from the runs
  here.
- The lasting mend is on our side. Alone, the first reading leaves only
  the 7 (A) and 6 (B) allocator points undecided; the ``-C 100`` ABC
  rounds on small problems under load suggest that the check is still
  working on such points when it switches, though the folder does not
  name them. A form of the population counts of
  ``user_valid`` and the comparisons on them that the proof settles would
  shorten the first reading. It needs an RTL or synthesis change, a new
  synthesis and full layout of both revisions, and was not begun.

The mutants check's survivor
----------------------------

Mutant 9 (the scan enable of the queue-write clock gate,
``u_user_queues.u_broadcast_gate``, inverted at the cell's SE pin) is a
survivor in every run above that reached the mutants check, which passes with it (29 of
30 caught, 96.7% against 85%; 20 of 20 in control logic). The command
sets a survivor aside when all it changes is a RAM's pins while idle, and
the folder shows why it did not here: its analysis is an ABC ``pdr`` run
under ``prlimit --cpu=23`` (``mutants/proofs/spread9.log``).

- In revision A's release run alone, that log stops at frame 6 after
  12.33 s of the prover's own clock, with no verdict, which is what a stop
  at its CPU limit leaves: the analysis did not finish, and the mutant
  stayed a survivor. This is the case the command's documentation names
  ("on a large design this analysis may not finish").
- In the floorplan probe, the same mutant's analysis ended with ``Output
  0 of miter "spread" was asserted in frame 17`` at 18.63 s: the prover
  found a trace in which the change reaches more than the command sets
  aside. The two runs' logs differ from their first line, so they posed
  different problems; which of the gated registers' readers the trace
  reached is not printed.

Read from the RTL, the gated registers (``broadcast_user``,
``broadcast_data``) feed the queue macros' write data and a write select
that ``broadcast_valid`` qualifies, and the macros are register files with
separate read and write ports. With the gate held open the write data
pins change in cycles with no write, which may be cycles with a read; if
the command's "idle" means neither port enabled, that would explain the
trace. This is our reading, not the command's. The design and the draw
stay as they are, and the survivor stays listed.

Revision B
----------

Revision B's layout was not rebuilt on this machine. Its routes (two of
about 1 h 25 min each here, one at a time, since each takes 36 GB of the
machine's 47 GB), fill and its release run did not fit in the time left
after revision A's. Its detailed route was started after the probe above and
stopped after a few minutes to give the machine to the runs under load.
Revision B's release-bars run on Release 1.0's layout is still open; the
probe on its global-route netlist is the evidence for its rtl check so far.

Own checks of revision A
------------------------

On the rebuilt final layout, ``make final-check vt-share four-state
scan-shift clock-figures``, 01:54 to 02:01: utilization 54.5%, peak
density 72.9% (FAIL, pending), SLVT 6,655 cells (8.9%), FOUR-STATE PASS
at 1455.2 ns, SCAN SHIFT PASS on 17 chains in 1,239 cycles, core_clk
insertion at SS 236.1 to 343.3 ps, mean 288.4 ps (FAIL, pending). These
equal the Release 1.0 record.
