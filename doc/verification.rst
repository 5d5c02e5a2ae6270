Verification
============

The top-level testbench ``tb/alf_est_tb.sv`` drives ``alf_est`` at its ports
alone and checks every output against the reference model in ``model/``. Each
run plays one case from ``tests/cases/NAME/``, written by
``model/gen_cases.py``, and is chosen with ``+test=NAME``. The bench is built
by Verilator with ``--binary --timing`` and run from the project root once for
each plusargs entry of the bench in ``design.json``. A run passes when its
last line is ``BENCH PASS``. Any error, a watchdog of 400,000 core cycles
without a beat, a set or a reset, or a case file that is missing or has no
terminator ends it with ``BENCH FAIL``. The simulation model of the
statistics SRAMs adds one check of its own, described under Checks.

Bench structure
---------------

``core_clk`` runs at ``+period_ns`` (1.0 ns) and ``cfg_clk`` at 4.0 ns. The
first ``cfg_clk`` edge comes at 1.37 ns, so the two clocks drift against each
other and never share an edge. Both resets are asserted from time zero.
``cfg_rst_n`` is released after 12 ``cfg_clk`` cycles and ``core_rst_n`` after
100 ``core_clk`` cycles, so the configuration domain is running when it sees
the first core reset. With ``+core_first=1`` the order is reversed:
``core_rst_n`` is released after 20 core cycles and ``cfg_rst_n`` after 40
``cfg_clk`` cycles, and the host raises a ``STATUS`` read at the first falling
edge of ``cfg_clk`` after the release, while the configuration logic is still
in reset.

The bench drives every input and samples every output at the falling edge
of the port's clock. A monitor for each clock samples first and then wakes the thread
that drives that port, so each check sees the inputs that the last rising edge
took. The bench has these threads:

* The source plays ``script.hex`` in order on the west port.
* The host does the script's register writes. Otherwise it polls
  ``STATUS``, one of the settings and ``COUNT``, and reads every new filter
  set by the count, set and count protocol, followed by a write of
  ``RELEASE``.
* The monitors of the west, east and register ports.
* The drivers of the two reset pins.

While ``in_valid`` is 0, ``in_data``, ``in_last``, ``in_pic_start`` and
``in_pic_end`` carry random values, and so do ``reg_write``, ``reg_addr``
and ``reg_wdata`` while ``reg_req`` is 0. Resets rise and fall at a random
point of the clock period, at least 2% of the period away from either edge.
``scan_en`` and ``scan_in`` are held at 0, and so is ``test_mode`` outside the
test-mode phase of ``reset_phase``.

Run options
-----------

====================== ======== ============================================================
Plusarg                Default  Effect
====================== ======== ============================================================
``+test=NAME``         workload case directory ``tests/cases/NAME/``
``+seed=N``            1        seed of the bench's own random numbers (idle data, gaps,
                                reset phases)
``+gap=N``             0        percent chance of an idle cycle before each beat, repeated
``+host_delay=N``      0        up to N idle ``cfg_clk`` cycles between the phases of an
                                access and between accesses
``+early_release=N``   0        1 lets the host write ``RELEASE`` before a held set is
                                published
``+core_first=N``      0        1 releases the core reset first at power-up
``+period_ns=X``       1.0      ``core_clk`` period, appended by the sign-off run
====================== ======== ============================================================

Case files
----------

The model's generator writes three ``$readmemh`` files per case, which may
begin with one comment line. ``script.hex`` holds one 144-bit operation per
line, the opcode in bits 143:136 and its payload below.

======= ================ =============================================== ==========================================================
Opcode  Operation        Payload                                         Source
======= ================ =============================================== ==========================================================
0x00    ``BEAT``         data 127:0, ``last`` 128, ``pic_start`` 129,     offers the beat and waits until it is accepted
                         ``pic_end`` 130
0x01    ``WRITE``        address 47:32, data 31:0                        hands the write to the host and waits until ``reg_ack``
                                                                         has fallen
0x02    ``CORE_RST``     cycles 15:0 (at least 10), delay 23:16          idles for the delay, then holds ``core_rst_n`` low for the
                                                                         given core cycles, and goes on after the release
0x03    ``CFG_RST``      cycles 15:0 (at least 10), delay 23:16,         starts the configuration reset after the delay in core
                         wait 24, status 25                              cycles and goes on at once, or after the release with wait.
                                                                         With status the host starts it between two accesses and
                                                                         holds a ``STATUS`` read over the release
0x04    ``WAIT``         core cycles 31:0                                idles
0x05    ``DRAIN``                                                        waits until the host has taken every set that is certain
                                                                         so far
0x06    ``WAIT_COUNT``   count 15:0                                      waits until a ``COUNT`` read of the epoch has shown at
                                                                         least the count
0x07    ``BEFORE_COUNT`` count 15:0                                      the next picture start must take its clip set before the
                                                                         set of that count is published
0xFF    ``END``                                                          waits for every required set and an idle east port
======= ================ =============================================== ==========================================================

``blocks.hex`` has one 16-bit line for every ``out_last`` beat: class in bits
4:0, transpose in 6:5 and, in bit 8, a flag that allows class 0 and transpose
0 instead, because the block's last beat was accepted within 12 cycles before
a core reset. It ends with ``FFFF``.

``sets.hex`` has 80 words for every publication, in order. The header holds
the epoch (core resets before the publication) in bits 30:16, ``COUNT`` in
15:0, and in bit 31 a flag that the host may miss the set. ``COUNT``,
``INFO``, ``PCLIP``, ``RATIO`` and the 75 ``FILTER`` words follow. It ends
with ``FFFFFFFF``.

A ``DRAIN`` counts as certain every set of an earlier epoch and one set for
every gathered picture end since the last core reset, as the bench follows the
framing and gathering rules of the specification.

The model refuses a picture start while a pending solve could still change
its clip set or the trial state, since the specification does not bound the
solve time. ``WAIT_COUNT`` makes the model solve the pictures up to that
count first. ``BEFORE_COUNT`` lets it take the next start ahead of the solves
of every pending picture from that count on. The bench checks that order
(under Filter sets).

Checks
------

West and east ports:

* Every beat accepted at core edge k is on the east port at edge k + 8 with
  equal ``out_data``, ``out_last``, ``out_pic_start`` and ``out_pic_end``.
* At any other edge ``out_valid``, ``out_last``, ``out_pic_start`` and
  ``out_pic_end`` are 0 and ``out_data`` keeps its last value.
* ``out_class`` and ``out_transpose`` are 0 except on ``out_last`` beats,
  where they match ``blocks.hex`` in order, and every line of it is used.
* With ``HOLD_EN`` set for a picture, no beat is accepted after its last beat
  until the host has read its set and written ``RELEASE``, unless a reset ends
  the hold. Before ``RELEASE`` the host finds ``WAIT_RELEASE`` at 1. With
  ``+early_release=1`` the host also writes ``RELEASE`` while the set is
  still unpublished, and a beat accepted after that is an error when the next
  ``COUNT`` read shows the old count.

Register port:

* ``reg_ack`` rises only while ``reg_req`` is 1 and falls only after
  ``reg_req`` has fallen or the configuration reset has begun.
* ``reg_rdata`` is 0 while ``reg_ack`` is 0 and on every write, and does not
  change while ``reg_ack`` stays 1.
* Configuration registers answer within 4 ``cfg_clk`` cycles and results
  within 64, and ``reg_ack`` falls within 4 cycles of ``reg_req``.
* After power-up the bench reads ``ID``, the reset values of ``CTRL``,
  ``LAMBDA`` and ``CLIP``, 0 from seven unused addresses, ``STATUS`` with
  ``CORE_RESET`` alone and ``COUNT`` with bit 31 alone. Writes to ``ID``, an
  unused address and ``COUNT`` change nothing.
* Every setting that the script writes is read back, and the host compares one
  setting with the bench's copy on every poll. A configuration reset returns
  the copy to the defaults.
* ``CORE_RESET`` must be set once the configuration domain has had 20 cycles
  to see a core reset, and ``FRAME_ERROR`` likewise after a framing error.
  Neither may be 1 when no such event has come since the host cleared it.
* A result read made entirely inside a core reset returns 0 in bits 30:0.
* A ``STATUS`` read raised during a configuration reset and held over its
  release must show ``CORE_RESET`` if a core reset was asserted during the
  configuration reset, also when it is still asserted at the release. The
  core reset must begin at least 4 ``cfg_clk`` cycles before the release and
  last at least 4 cycles into the configuration reset. This holds for the
  power-up read of ``+core_first=1`` and for ``CFG_RST`` with status.

Filter sets:

* A set is taken only when both ``COUNT`` reads agree with bit 31 at 0. It
  must equal the ``sets.hex`` entry of the same epoch and count.
* A set skipped by the host must be flagged as one that it may miss, and a
  count with no entry, or a ``COUNT`` that falls without a core reset, is an
  error. Every set without the flag must be read by the end of the run.
* After a ``BEFORE_COUNT``, the first ``in_ready`` at 1 after the first block
  of the next picture start shows that its clip set has been taken. The
  host's next access is then a ``COUNT`` read, which must show fewer sets than
  the count.

Statistics memory:

* The model ``tb/models/fakeram_256x128.v`` compares every statistics update
  with the step table of the specification (Statistics update). The write of
  row 9c + 8 that follows writes of rows 9c to 9c + 7 at every other cycle
  ends an update of class c, and the model then looks back over steps 0 to 20.
  Each even step up to 16 must read row 9c + r at step 2r in all nine rows,
  or in none for a class that the picture has not touched. Steps 1, 3, 18
  and 20 must have no access. A mismatch is an ``$error`` in the run.
* The solver never writes one SRAM of a bank at every other cycle, so its
  own accesses to the closed bank are not taken for an update. The sign-off
  uses the same model for the macro, so the check runs in the bench, in gate
  simulation and in the mutation check. It is left out when ``SYNTHESIS`` is
  defined, because Yosys reads the model as a black box in the four-state
  check and has no ``$error``.

Resets
~~~~~~

The reset pin passes two synchronizer flops before the handshake register
sees it, and the logic's own reset is one flop later. With the pin falling
before edge f + 1 and rising before edge r + 1 of its clock, the logic is in
reset at edges f + 4 to r + 3, and no transfer may complete there. The bench
therefore requires ``in_ready`` to be 0 after ``core_clk`` edges f + 3 to
r + 2, and ``reg_ack`` to be 0 after ``cfg_clk`` edges f + 3 to r + 3. During
a core reset the source offers the next beat of the script from edge f + 4 on
whenever one follows, and it must be accepted within 8 edges of the release.
The host raises a request that meets a configuration reset from edge f + 4 on
and holds it through the release, and the access must complete within its
limit after edge r + 4. Nothing is offered at edges f + 1 to f + 3, where the
outcome is free.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 the reset pin bypasses the synchronizer, so the
handshake register sees the pin directly. The bench then requires
``in_ready`` and ``reg_ack`` to be 0 after edges f + 1 to r, two edges
earlier at the fall than in functional mode. The specification does not say
whether test mode also bypasses the flop that delays the logic's own reset.
The bench therefore requires nothing of edge r + 1 and later beyond the limits
below.

The ``reset_phase`` run has a test-mode phase after the host's power-up checks
and before the script. The input is idle and ``scan_en`` is 0 throughout. The
host does these steps:

* It writes non-default ``CTRL``, ``LAMBDA`` and ``CLIP``, raises
  ``test_mode`` and reads ``LAMBDA`` and ``CLIP`` back. A domain held in
  reset by test mode alone fails here.
* It holds a read of ``CTRL`` at ``reg_ack`` 1 and pulses ``cfg_rst_n`` for
  12 cycles. After the release it reads the defaults of ``CTRL``, ``LAMBDA``
  and ``CLIP``, and ``STATUS`` at 0.
* It pulses ``cfg_rst_n`` again and offers a write of ``LAMBDA`` during the
  reset, held through the release. The write must complete within its limit
  after edge r + 1, and the read-back must show the new value.
* It waits up to 8 edges for ``in_ready`` at 1 on the idle input and pulses
  ``core_rst_n`` for 16 cycles. ``in_ready`` must be 1 again within 8 edges of
  the release. The host then reads ``STATUS`` with ``CORE_RESET`` alone and
  ``COUNT`` with bit 31 alone, as after power-up, and clears the bit.
* It lowers ``test_mode``, reads ``LAMBDA`` and writes its default back, so the
  script starts from the power-up settings.

The phase's core reset is not counted as an epoch of the case, since no set
has been published before it.

Figures
-------

The workload run prints three figures at the bench's period:

* ``throughput_msps``, samples per microsecond from the end of the eighth
  block of each picture to its last block, the lowest over the pictures
  (199.07 is needed for 2160p24 luma).
* ``picture_gap_cycles``, the longest time from the acceptance of a picture's
  last beat to the next edge with ``in_ready`` at 1 (at most 194,000).
* ``solve_cycles``, the longest time from the end of a picture to the host's
  first ``COUNT`` read that shows its set. It bounds the solve from above and
  must not exceed 150,000.

Every run prints ``cycles``, the core cycles it took.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Run
     - Drives
     - Checks besides the common ones
     - Design-review case
   * - ``+test=workload``
     - A block without picture flags, then three pictures of about 100
       blocks at full rate, every class in use, defaults, fast host.
     - The three figures. Sets of fully loaded solves. Class 21 on the first
       block, whose sumV + sumH of 320 gives activity 1 (2 at a shift of 7).
     - Set published late in the next picture, hold that ends before the host
       has the set, cycles per block at 18 lanes.
   * - ``+test=stalls +seed=2 +gap=30 +host_delay=3 +early_release=1``
     - Short and one-block pictures, picture ends back to back, a group
       without the hold, random input gaps, slow host.
     - ``RELEASE`` before the publication is ignored.
     - Set published late in the next picture.
   * - ``+test=hold_off +seed=3 +gap=10``
     - ``HOLD_EN`` and ``TRIAL_EN`` clear, pictures that end while the solver
       is busy with the one before.
     - The last set of each group, read after a ``DRAIN``.
     -
   * - ``+test=clip_trial +seed=4``
     - Five pictures with trials, one kept and one rejected at least,
       coefficients at the clamp. Then a picture start with ``in_last`` on
       its second beat while a trial waits, and two short pictures.
     - ``INFO`` trial bits and ``PCLIP`` of every set. The dropped start
       cancels the waiting trial, so the next picture gathers with the
       current set and the one after with the next trial in the order.
     - Picture start dropped in the cycle that its snapshot request leaves.
   * - ``+test=trial_cancel +seed=11``
     - ``HOLD_EN`` clear. Picture A takes trial T1, and picture X starts with
       ``TRIAL_EN`` clear and a new ``CLIP`` while A and the picture before
       it wait for their solves. That picture's solve starts T2, which a later
       picture takes before A is solved. One more picture starts after A's
       solve while T2 is active.
     - A's set with the trial bit and not kept, ``C`` and T2 kept through A's
       solve, the last picture gathered with ``C``.
     -
   * - ``+test=core_reset +seed=5 +gap=5``
     - Core resets after beats 0, 5 and 10 of a block with the source resuming,
       during a solve and between blocks, each followed by a write. Non-default
       settings over a reset.
     - No set for a cut picture, ``COUNT`` back to 0, ``CORE_RESET``, class 0
       on cut blocks.
     - Core reset misframing the stream, core reset between blocks taken for a
       picture start, settings after a core reset.
   * - ``+test=cfg_reset +seed=6 +host_delay=2 +core_first=1``
     - A configuration reset while the host polls, one of 8,000 cycles over
       three picture ends at full rate, writes right after.
       Power-up with the core released first. Two configuration resets with
       a ``STATUS`` read held over the release, one with a core reset inside
       it and one with a core reset still asserted at the release.
     - Defaults read back after the reset, writes right after it taking
       effect, sets of the reset period allowed to be missed. ``CORE_RESET``
       on each ``STATUS`` read held over a release.
     - Configuration reset during publication, settings after a configuration
       reset.
   * - ``+test=framing +seed=7 +gap=20``
     - Early and missing ``in_last``, flags off their beats, a misframed
       picture start.
     - ``FRAME_ERROR`` and its clearing, class 0 on misframed blocks, no set
       for broken pictures.
     - Core reset misframing the stream.
   * - ``+test=settings +seed=8 +host_delay=5 +early_release=1``
     - ``LAMBDA``, ``CLIP`` and ``CTRL`` written before picture starts and in
       mid-picture.
     - Group counts under other ``LAMBDA`` values, snapshots at picture
       starts.
     - Settings changed around a picture start.
   * - ``+test=host_race +seed=9 +host_delay=1``
     - Twelve short pictures without the hold, so publications fall inside the
       host's reads.
     - Only consistent sets are taken, and each one matches its count.
     - Host read of a set racing its publication.
   * - ``+test=reset_phase +seed=10 +gap=15``
     - Fourteen resets of each domain at varied delays and phases, traffic and
       register accesses offered throughout. First the test-mode phase.
     - The reset windows above, accesses offered across every release, the
       test-mode windows and defaults.
     - Handshake taking a transfer on the reset edge, ``in_ready`` gated
       asynchronously.
   * - ``+test=zero_energy +seed=12``
     - Four pictures in which one or two classes hold blocks whose originals
       equal their reconstruction, so that their target energy is exactly 0,
       beside classes with error, at ``LAMBDA`` 0x10, 0x10, 0x100 and 0. Then
       a picture of such blocks alone.
     - Sets of pictures whose merge reads the zero record of such a range.
       All 25 groups kept at ``LAMBDA`` 0, and ratio 0 with zero filters in
       the last set.
     -

Solver unit testbench
---------------------

``tb/alf_solver_tb.sv`` drives ``alf_solver`` alone, with the solver memory
behind its wrapper and small models of the front and of the core side of the
register port. The statistics banks never close, so the solver does not
solve. The bench checks two rules of the unit that the ports of ``alf_est``
do not show:

* ``+test=start_drop``. A picture whose first block ends in a framing error
  is dropped and gets no clip set. The solver may offer a clip set only from
  the start of a live picture until the front takes it or the picture is
  dropped. The bench drops a start on each of beats 1 to 11 of its first
  block, with the settings snapshot answered after 2, 5, 12 or 40 cycles,
  once on its own and once behind a start that came with a framing error and
  keeps its request out. Among these 88 drops are drops in the cycle that
  the snapshot request leaves. A live picture follows every drop, with
  ``TRIAL_EN`` clear, and must be offered the ``CLIP`` of its own snapshot.
* ``+test=result_hold``. The solver takes the result address with the
  request. The register port holds the address until the answer, except
  after a configuration reset has abandoned a read, when its next access can
  move the address while the core still answers. The bench fills the solver
  memory with words that all differ and reads twelve result addresses
  (``COUNT``, ``INFO``, ``PCLIP``, ``RATIO``, five ``FILTER`` words and the
  unused indices 4, 15 and 331) once with the address held. It then reads each of them with
  the address moved to each of the other eleven, one to four cycles after
  the request, 528 reads in all. Every read must return the word read with
  the address held, with one answer for each request. ``COUNT`` must read 0
  after reset, and so must indices 15 and 331.

The sign-off runs the bench as an extra bench of ``signoff/alf_est.toml``, so
it counts for coverage and must pass in the mutation check with no mutant
on. Each run takes well under a second.

Bench at 23 lanes
-----------------

The sign-off builds the bench with ``alf_est`` at its default of 18 lanes,
where the 90 products fill five phases exactly. ``make bench-lanes``
(``scripts/bench_variant.py``) builds a copy of the bench whose one instance
of ``alf_est`` takes ``LANES`` 23, the other setting that the architecture
allows, and runs every plusargs entry of ``design.json`` on it from the
project root. Four phases then hold 92 lanes, and products 90 and 91 must
form nothing. Every run must end with ``BENCH PASS``. The cases are the same,
since the results do not depend on the lane count. The workload then reports
250 Msample/s.

Fault probe
-----------

``make bench-faults`` puts each one-line fault of
``tests/faults/faults.json`` into a copy of the RTL, builds the bench at the
fault's lane count with and without it, and runs the runs listed with it.
They must pass without the fault, and one of them must fail with it. A fault
whose line does not hold its old text fails the probe. The faults are:

================================ ===================================== ===== ===============
Fault                            Effect                                LANES Run that fails
================================ ===================================== ===== ===============
``alf_blocksum.sv`` line 147,    the hold register of product 90        23   ``workload``
``< 90`` made ``<= 90``          drives the energy's slot as well
``alf_solver_seq.sv`` line 306,  a range with target energy 0 takes     18   ``zero_energy``
``slot_first = 1'b1;`` removed   the last accumulation as its
                                 distortion
================================ ===================================== ===== ===============

At 18 lanes the first fault changes nothing, since no lane lies past
product 89. The second acts only in a range whose target energy is exactly
0, and ``zero_energy`` is the only run with such a range.

Limits
------

* ``scan_en`` is held at 0. Scan shift is covered by its own simulation.
* Only the RTL bench runs at 23 lanes. Gate-level simulation, coverage and
  the mutation check of the sign-off build the block at 18.
* The mutation check mutates only the flattened top, so the solver unit
  testbench catches none of its mutants. The two survivors, which only that
  bench catches, are listed under Results. The statistics SRAM model sits
  outside the top, so its check does count there.
* ``in_ready`` at 0 while both block buffers are full is seen only through
  the throughput figure.
* Simulation has no metastability, so a reset pin that changes close to an
  edge is seen at that edge. The bench keeps its own changes 2% of the period
  away from both edges.
* ``WAIT_RELEASE`` is checked only at 1, while a published set holds the
  input.
* The bench allows a result read 64 ``cfg_clk`` cycles and a status flag 20,
  against the 8 and 6 of the interface description.
* The bench does not bound how soon the input flows again after a picture
  end while the configuration domain is in reset, since the solve time is
  not known to it. A core that waits for that domain is caught only when the
  source stalls past the watchdog.

Results
-------

The eleven runs through sign-off (``--only lock,design,bench -j 4``) on the
RTL of commit 3547bdf, built by Verilator 5.046 with ``--binary --timing``.
The bench check took 51 s:

================ ====== =========== ==============
Run              Result Core cycles Processor time
================ ====== =========== ==============
``workload``     pass   377,758     9.4 s
``stalls``       pass   120,322     4.9 s
``hold_off``     pass   47,244      1.9 s
``clip_trial``   pass   128,098     3.5 s
``trial_cancel`` pass   30,012      0.7 s
``core_reset``   pass   52,186      1.3 s
``cfg_reset``    pass   90,938      3.7 s
``framing``      pass   48,594      1.0 s
``settings``     pass   226,414     5.3 s
``host_race``    pass   49,780      1.0 s
``reset_phase``  pass   136,614     2.6 s
================ ====== =========== ==============

Every block's class and transpose and every filter set that the host read
matched the model. The workload gave 200.00 Msample/s, a longest picture gap
of 119,132 cycles and a longest solve of 116,252 cycles. The runs take 35 s of
processor time in all, within the 40 s aimed at, with four runs side by side
on a machine shared with other jobs. ``trial_cancel`` read all six of its
sets, and each of its ``BEFORE_COUNT`` operations was confirmed.

The new checks fail on the RTL of commit bdfbdea, which had the activity
shift of 7, cleared ``CORE_RESET`` during a configuration reset and let any
solved trial picture judge the active trial. The lines below come from the
current RTL with one file of that commit (``alf_classify.sv``,
``alf_regs.sv`` and ``alf_solver_pic.sv`` in turn). The whole RTL of that
commit fails the same checks.

.. code-block:: text

   workload      ERROR at 607.000 ns: block 0 at edge 608 has class 22 transpose 3, expected 21 3
   cfg_reset     ERROR at 183.370 ns: STATUS read over the release of the power-up configuration reset is 00000000, without CORE_RESET of the core reset during it
   cfg_reset     ERROR at 83303.370 ns: STATUS read over the release of the script's configuration reset is 00000000, without CORE_RESET of the core reset during it
   cfg_reset     ERROR at 83639.370 ns: STATUS read over the release of the script's configuration reset is 00000000, without CORE_RESET of the core reset during it
   trial_cancel  ERROR at 19695.370 ns: set 3 of epoch 0: INFO is 00030001, expected 00010001
   trial_cancel  ERROR at 30087.370 ns: set 6 of epoch 0: PCLIP is 00000005, expected 00a576e5

The model's unit test of the activity block failed on the model of that
commit, which returned class 22.

In the test-mode phase the handshakes fell at edge f + 1, ``in_ready`` was 1
again after edge r + 1, and the write held over the configuration reset
completed at edge r + 1 with its value kept.

``signoff run signoff/alf_est.toml --only bench,coverage,mutants --out
build/so_mut`` on commit c74351b, whose RTL is that of d9dea2f, passed all
three checks. Its mutation check caught 28 of the 30 mutants drawn over all
modules and all 20 in control logic, with one more control mutant set aside
by rule (``alf_diff.sv:358``, a copy phase). The draw is the same as in the
sign-off run of the fourth routing run. The test-mode phase catches the two
mutants of the configuration reset's test-mode bypass (the bypass never
taken, and the pin seen as asserted).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 383 s
           note: survivor 7 (all): rtl/alf_solver_pic.sv:167: '!drop_start' stuck at 1, in the logic of u_solver.u_pic.out_live
           note: survivor 28 (all): rtl/alf_solver.sv:489: u_regs.res_req stuck at 1 as the condition of 'result_addr <= res_addr;', in the logic of u_solver.result_addr

``signoff run signoff/alf_est.toml --only lock,design,bench,mutants -j 2
--out build/so_mut_2`` on commit fef978f, with the statistics SRAM model's
check and the RTL of 84b6a8b, passed design, bench and mutants (lock had
nothing to compare in that checkout). It drew the
same set as the release run of the seventh routing run below, caught 28 of
30 over all modules and all 20 in control logic, and set aside
``alf_diff.sv:358`` again. ``alf_stats.sv:49`` is mutant 14 of this draw
and is caught by ``hold_off`` through the model's check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 523 s
           note: survivor 7 (all): rtl/alf_solver_pic.sv:167: '!drop_start' stuck at 1, in the logic of u_solver.u_pic.out_live
           note: survivor 28 (all): rtl/alf_solver.sv:489: u_regs.res_req stuck at 1 as the condition of 'result_addr <= res_addr;', in the logic of u_solver.result_addr

   14,all,caught,"test=hold_off,seed=3,gap=10","rtl/alf_stats.sv:49: 'step <= 5'd16' stuck at 1, in the logic of u_stats.read_cycle"
   [895000] %Error: fakeram_256x128.v:70: Assertion failed in alf_est_tb.dut.u_stats_b0_m1.u_ram: update of class 17 accesses row 162 at step 18, where the step table has none

With the check the ten runs took 20.8 s of processor time, against 18.1 s
with the model before it. Both were built outside the sign-off on the same
RTL and run one after the other on a machine shared with other jobs. Cycle counts did not
change.

Two mutants survive, and no bench of the sign-off can catch them. No input
was found that shows either of them at the ports of ``alf_est``, for
the reasons below. Neither touches a statistics SRAM, so the model's check
does not see them either. The solver unit testbench catches both, but the
mutation check mutates only the flattened top (its ``mutated.v`` holds the module
``alf_est`` and nothing below it) and builds every other module from its own
source. Under every mutant the unit testbench therefore runs the solver as
written, and its runs pass (``mutants/runs/7.log`` and ``28.log`` of the run
end in ``BENCH PASS``).

* ``alf_solver_pic.sv:167``, ``!drop_start`` stuck at 1 in ``out_live``. It
  acts only when a start is dropped in the cycle that its snapshot request
  leaves, and it then marks the request live as well as dead. The dead mark
  still takes the start's trial decision, so the trial state is unchanged.
  The live mark gives the dropped start an entry and a clip set when its
  snapshot arrives. The front holds the input after the first block of a
  start until its clip set is taken, so a start that waits for its snapshot
  can only be dropped by a framing error inside that block. Gathering is then
  disarmed, no block can close the entry, and the next picture start or
  framing error removes it before any block takes the clip set. The entry
  lives only in registers of the solver, so no SRAM model sees it. Catching
  the mutant at the top would need the rule that a dropped start gets no
  entry, which the specification states only at the solver's boundary.
* ``alf_solver.sv:489``, ``res_req`` stuck at 1 as the load condition of
  ``result_addr``. The configuration side changes the result address only
  when it starts an access, and it starts none while a result read is in
  flight. The address can change under a core read only after a
  configuration reset has abandoned the read, at edge f + 5 at the earliest
  in the terms of the reset checks above, while the core stops taking new
  reads a few core cycles after the pin falls. The read would have to wait
  more than 12 core cycles for a free cycle of the solver memory. Over the
  ten runs the memory was never busy for more than 7 cycles in a row and no
  result read waited more than 8, measured by a probe bound into the solver
  in a build of the bench outside the sign-off. Even then the core discards
  the answer of that read, so the mutant could only end it sooner and let
  the host's next result read complete sooner, and the interface gives no
  lower bound on that time. A probe in a copy of the solver memory's model,
  built outside the repository on the RTL of 84b6a8b, found at most 7 write
  cycles in a row over the ten runs. Only writes delay a result read, so the
  mutant never moves the memory's address either, and a check in that model
  would see nothing. The specification also gives no rule that ties a word
  read from the solver memory to the host's address, since the model cannot
  tell a result read from the solver's own reads.

On copies of the RTL with each mutant applied to the source, the unit
testbench fails the run aimed at it and passes the other:

.. code-block:: text

   +test=start_drop   ERROR at 17.500 ns: clip set 5a5a5a offered with no live picture start waiting
   +test=result_hold  ERROR at 418.000 ns: result 1 read a0261111 with the address changed to 2 after 1 cycles, expected 50262222

``clip_trial`` also drops a start in the cycle that its snapshot request
leaves. A second start right behind it removes the extra entry, so the first
mutant changes nothing there. With the dropped start marked live alone
(``out_dead`` without ``drop_start`` on line 168, tried on a copy of the
RTL) the run fails on ``INFO`` and ``PCLIP`` of set 6. Twenty-five short
scripts built around the drop were also run on the mutation check's build,
once without a mutant and once with the first one. They made 279 such drops, eight of them
leaving the extra entry in the mutant, and every output matched cycle for
cycle.

The release run of the seventh routing run (commit 2b0aaa7, same RTL)
drew the same set and left the same three survivors; its coverage, without
the unit bench, was 99.36% of lines and 98.41% of branches.

The release run of the eighth routing run (commit 181bd63, same RTL, with
the model's check) drew the same set again and caught 28 of 30 and all 20
control mutants, leaving the two solver survivors above. Its coverage,
without the unit bench, was 99.36% of lines and 98.41% of branches, and the
record run on the same commit, with it, 99.44% and 98.59%. The gate-level
bench passed on the routed netlist with the model's check in.

The record run of the ninth routing run (commit b1f55ff, same RTL) caught
28 of 30 and all 20 control mutants, leaving the two solver survivors above,
with 99.44% of lines and 98.59% of branches covered with the unit bench. The
CI run on commit e4fe587, in a clean clone on a new machine, left the same
two survivors, numbered 7 and 28 as above (28 of 30, 93.3%; control 100%;
lines 99.4% and branches 98.4% by the ten runs alone).

The sign-off run of the sixth routing run, on the RTL of commit 84b6a8b
with the deferred-carry row add, drew a different set and caught 27 of 30
(all 20 control mutants). Besides the two above, ``alf_stats.sv:49``
survived there. Stuck at 1, the upper bound of ``read_cycle`` lets the unit
also read rows 9c + 9 and 9c + 10 at steps 18 and 20. No capture follows
those reads, so they reach no register and nothing at the ports. The
statistics SRAM model now checks each update against the step table, which
has no access at those steps. On a copy of the RTL with the mutant applied,
outside the repository, and the model of commit fef978f, ``hold_off``
stopped at the first update of a class already touched in its picture:

.. code-block:: text

   [895000] %Error: fakeram_256x128.v:70: Assertion failed in alf_est_tb.dut.u_stats_b0_m0.u_ram: update of class 17 accesses row 162 at step 18, where the step table has none

On the RTL as it stands the ten runs pass with the check, and the run
``build/so_mut_2`` above catches the mutant.

On the first integrated RTL, ``framing`` failed because ``FRAME_ERROR`` was
never set after two framing errors two core cycles apart (a count of 11
without ``in_last``, then ``in_last`` on count 0):

.. code-block:: text

   ERROR at 81559.370 ns: STATUS FRAME_ERROR is 0 after a framing error

The crossing of framing errors into the configuration domain lost events that
came close together. Those runs took 94 s in all, mostly in solves.

Coverage
--------

The run ``build/so_mut`` above gave 99.44% of the RTL's lines (2,325 of
2,338) and 98.60% of its branches (1,124 of 1,140) over the ten runs and the
two runs of the solver unit testbench, against 90% each. The ten runs alone
give 99.4% and 98.4%, which is what binds at a release. Its list of what no
run reached is ``coverage/uncovered.txt`` in the run's output folder. The
check runs in CI.

``signoff run signoff/alf_est.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit ae148ba, with the eleven runs on the RTL of 3547bdf, gave
99.06% of lines (2,316 of 2,338) and 98.50% of branches (1,117 of 1,134)
with the unit testbench, and 99.0% and 98.3% by the eleven runs alone. The
uncovered points include the wrap of the trial order pointer in
``alf_solver_pic``. Its mutation check caught 28 of 30 over all modules and
all 20 in control logic, leaving survivors 7 and 28 as above, with
``alf_diff.sv:358`` set aside again. Four mutants were caught as hangs of
``trial_cancel``, whose ``WAIT_COUNT`` waits for a set that they never
publish. The bench check counted 42 s of runs there, beside the coverage
build, against 35 s in the run under Results.

``signoff run signoff/alf_est.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 4bb5d1e, with the twelve runs on the same RTL, passed all
five checks. With ``zero_energy``, which enters the solver's zero record,
coverage is 99.57% of lines (2,328 of 2,338) and 98.77% of branches (1,120 of
1,134) with the unit testbench, and 99.5% and 98.6% by the twelve runs alone.
The mutation check caught 28 of 30 and 20 of 20, with survivors 7
(``alf_solver_pic.sv:168``, ``!drop_start``) and 28 as above and
``alf_diff.sv:358`` set aside. Its table names ``zero_energy`` as the run
that caught mutants 10 and 24. The bench check took 86 s beside the coverage
build.

Known weaknesses
----------------

* The model refuses a script with a settings write in the 13 beats from a
  picture's first beat, where the order is free, and otherwise predicts that
  the picture keeps the settings of its start. The interface leaves the order
  free up to the first beat of the next block accepted after the picture's
  first block. For a one-block picture whose snapshot waits for a free
  picture slot that beat comes much later, and the model predicts the old
  value of a ``CTRL`` write made in between, where the RTL can take the new
  one. A random script with such a write (a one-block picture with
  ``HOLD_EN`` clear, the snapshot held about 3,600 cycles, ``PCLIP`` 0x400
  against 0x100 predicted) fails for that reason. No committed case has such
  a write.
* The ``cfg_reset`` run's part "held over three picture ends" asserts the
  configuration reset right after the picture's first block, inside the window
  where the interface leaves the outcome free (from the picture's first beat
  to the first beat of the next block accepted after its first block), and its
  committed result expects the snapshot to win. A trial RTL in which the
  settings snapshot also followed the core's own synchronizer of the
  ``cfg_rst_n`` pin, a few cycles sooner, took the defaults there, and the run
  failed at set 6 (``PCLIP is 001b1b17, expected 001b1b1f``). The run passes
  on the RTL as it stands, where the snapshot follows the configuration
  domain's port reset, but it tests an order-free outcome as if it were fixed
  (runs/power_up_reset.rst).
* ``trial_cancel`` rests on orders of starts and solves that the
  specification does not bound, since a solve may end at any time from 200
  cycles after its picture. Its ``BEFORE_COUNT`` operations state those
  orders and the bench confirms each, so a change of timing fails the run
  with the order named instead of passing without testing the cancelled
  trial. Its writes follow one-block pictures after a wait of 200 cycles,
  which is enough only while their snapshots find a free picture slot (see
  the first item). Its sets before the last are optional, because the host
  may miss a set that is published while it reads the one before.
* A ``STATUS`` read held over a configuration release is only required to
  show ``CORE_RESET`` after a core reset. No run requires 0 there when no
  core reset came.
