Release 1.0 sign-off runs
=========================

Release 1.0 is commit d1a7f50. Its runs were made on 2026-12-26 in a
clone of main at d1a7f50 with no local change, whose build folder held the
final layouts of the third closure run (run record "Third closure run") of
both revisions. The clone sits outside the project's usual place, so
sign-off found no lock to compare and marked lock not applicable; in the
project's own checkout at d1a7f50, ``signoff run ... --only lock`` passed
for both configurations (2 of 2 and 1 of 1 items).

Build folder
------------

Every stage's content stamp was recomputed at d1a7f50 before the runs and
compared with the stored one: revision A's in the clone's build folder and
revision B's in the folder that revision B's flow had used. All were equal,
so no stage input had changed since the layouts were built, and ``make``
rebuilt nothing.

Revision B had been built in a build folder of its own. A stamp hashes the
``sha256sum`` listing of its inputs, which names each file by its path, the
build folder's stamps included, so a stamp depends on where the build folder
is named, not only on content. To let one ``make signoff`` serve both
revisions, revision B's folder was linked in as ``build/revb``, its stamps
were computed again under that name, and the dates of its stage outputs were
set after them. With the tools replaced by stubs that fail,
``make build/final/fulmar_mudl.gds build/revb/final/fulmar_mudl.gds`` then
had nothing to do. This is a weakness of the stamps, listed in the README.

make signoff
------------

``make signoff`` in the clone, 8 threads, 11:36 to 12:41, exit status 2::

    SIGNOFF PASS fulmar_mudl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL peak density 72.9% is over 70.0%                                  (final-check)
    SLVT     6655   8.9%                                                   (vt-share)
    FOUR-STATE PASS at 1455.2 ns
    SCAN SHIFT PASS: 17 chains, 1239 cycles
    CLOCK FIGURES FAIL core_clk insertion 343.3 ps at SS in func mode is over 280 ps
    SIGNOFF PASS fulmar_mudl-revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    FAIL peak density 73.6% is over 70.0%                                  (revb-final-check)
    frozen check: passed                                                   (revb-final-frozen)
    SLVT     6620   8.9%                                                   (revb-vt-share)
    SCAN SHIFT PASS: 17 chains, 1239 cycles                                (revb-scan-shift)
    CLOCK FIGURES FAIL core_clk insertion 339.8 ps at SS in func mode is over 280 ps
    make signoff: failed: final-check clock-figures revb-signoff

The figures equal those of the third closure run's sign-off (setup at SS
+0.62 and +8.30 ps, hold at FF +1.60 and +1.11 ps, IR 2.63%, 179.8 and
179.5 mW). Revision B's floorplan check, SLVT share and clock figures now
ran on its trimmed final layout. The two failing checks of each revision
are the pending rows clock-figures and final-check (and revision B's).

Release runs
------------

Revision A, ``signoff run signoff/fulmar_mudl.toml --release -j 4``,
11:36 to 12:24, alongside ``make signoff`` and revision B's first release
run::

    FAIL  rtl          4 of 6 items passed, 2864 s
            fail registers: 1333 of 17383 registers' next states differ from the RTL:
                 u_assembler.format_user, u_ingress.write_slot, u_assembler.format_data[0], ...
            fail macros: 40 of 3243 macro inputs differ from the RTL:
                 u_payload_buffer.g_bank[3].u_bank.u_macro/addr_in[0], ...
    SIGNOFF FAIL fulmar_mudl (not signed off): 27 passed; failed: rtl;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults

Revision B, ``signoff run signoff/fulmar_mudl_revb.toml -D build=build
--release -j 4``. The first run, started with the two above, was killed by
the kernel's out-of-memory killer after 15 minutes (exit 137; a 9.9 GB
sign-off process, with three runs sharing 47 GB); it gave no verdict. The
second ran 12:24 to 13:13, alongside ``make signoff``'s revision B run::

    FAIL  rtl          4 of 6 items passed, 2924 s
            fail registers: 1333 of 17386 registers' next states differ from the RTL: (the same names)
            fail macros: 40 of 3243 macro inputs differ from the RTL: (the same pins)
    SIGNOFF FAIL fulmar_mudl-revb (not signed off): 28 passed; failed: rtl;
        not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed in both release runs, slack, electrical, ir,
clocks, drc, lvs, frozen (B) and mutants included.

Why rtl fails at the release bars
---------------------------------

*Correction.* The explanation below, that the release bars refuse points
that rest on random cycles, is wrong. Run alone on the machine, revision
A's release run passed rtl with the same 7 points on random cycles, and
gave SIGNOFF PASS (run record "Release bars: the rtl check alone and
under load"). The failing runs below shared the machine with two more
sign-off runs; what they did differently is that they went on to a second
reading of the RTL. The text is kept as it was written.

The plain runs of ``make signoff`` passed rtl on the same layouts, each with
a note::

    not a full proof: 7 of 55592 compare points rest on 20000 random cycles
        (u_ru_allocator.free_positions[3], u_ru_allocator.free_positions[4],
         u_ru_allocator.grown_span[0] and 4 more)                              (A)
    not a full proof: 6 of 55600 compare points rest on 20000 random cycles    (B)

Their points lists name only those registers, all in the RU allocator
(``free_positions[3]``, ``[4]``, ``grown_span[0]``, ``user_rank[14]``,
``[23]``, ``[27]``, ``[31]`` in A). The release runs' rtl folders hold a
second reading of the RTL (``read_slang-optimised``) that the plain runs'
folders do not; their points lists come from it: 1,331 registers and 40
macro inputs unmatched, 2 registers differing and 38 (A) or 26 (B)
undecided, the allocator's registers among them. Under the release bars
nothing may be open, so points that rest on random cycles cannot pass, and
the second reading did not settle them either. That the second reading
starts because of the undecided points is read from the folders, not from
the command's documentation.

At 689e504 (below), rtl passed at the release bars on the closure run's
layout, whose netlist the eco stage and the hold trim have since changed;
that run's folder was not kept, so whether all of its points were proved
then is not known.

Revision A's rtl failure in the third closure run's untrimmed sign-off, in
a ``--record`` run that the release bars did not govern and that our memory
guard had paused for an hour, had the same figures (1,333 registers, 40
macro inputs). Why that run went on to the second reading is not known;
the same layout's rtl check alone, and the trimmed layout's ``--record``
run, passed with the note.

The same check alone (``--only rtl``, plain bars, a configuration that
differs from revision A's only in the database) on revision A's
detailed-placement database, before the tree and any repair, and on its
routed database before the eco stage, listed the same 7 points, in
identical points lists. The structure that the proof does not settle comes
from synthesis, not from the layout's repairs, the eco stage or the hold
trim.

The cause on our side is the seven next-state cones of the allocator that
the proof does not settle on the synthesized structure. Read from the RTL,
each of them is built on a population count of the valid users:
``user_rank`` is the count of valid users below each user
(``$countones`` of a masked ``user_valid``), ``free_positions`` starts
from the plan's position count less the count of valid users, and
``grown_span`` grows only while ``free_positions`` allows it. Synthesis
rebuilds those counts as adder trees of its own, and equivalence of two
differently built counts is a hard case for a SAT-based proof.

One probe of the synthesis side: revision A's RTL synthesized with
``ABC_AREA=1`` (ABC's area script in place of the delay script; 61,415
cells in the synthesis report, against 55,042 in the flow's own), taken to
the floorplan stage in a scratch folder and compared by ``--only rtl``,
left the same 7 points on random cycles. The ABC script is not what leaves
them unproved. The registers already keep their names through synthesis
(the check matches them by name), so the command's advice on register
names does not reach these points. Any change to synthesis changes the
netlist of both revisions and needs a full layout run of each; none was
made here.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - revision
     - make signoff
     - --release
     - pending rows
     - sign-off command passes
   * - A
     - SIGNOFF PASS, 28 passed; our final-check and clock-figures fail
     - SIGNOFF FAIL, 27 passed, rtl failed
     - clock-figures, final-check
     - at the plain bars, yes; at the release bars, no
   * - B
     - SIGNOFF PASS, 29 passed; our revb-final-check and revb-clock-figures fail
     - SIGNOFF FAIL, 28 passed, rtl failed
     - revb-clock-figures, revb-final-check
     - at the plain bars, yes; at the release bars, no

Earlier release candidate, 689e504
----------------------------------

The first ``--release`` runs were made at 689e504 on the closure run's
layouts. Revision A gave SIGNOFF FAIL, 27 passed, electrical failed (2
data pins over 320 ps, worst 394.6 ps); revision B gave SIGNOFF FAIL, 5
passed, every layout check failed for want of a final layout. The flow
changed after it (repair before global route, slew repair and double
spacing in the eco stage, the route from the guides, the hold trim), and
the release was moved to d1a7f50.
