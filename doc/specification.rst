ALF estimator specification
===========================

``alf_est`` is the adaptive loop filter estimator of one encoder core of the
transcoder. It sits between the SAO stage on its west and the ALF filter stage
on its east. Every 4x4 luma block enters on the west, leaves on the east a
fixed 8 cycles after each beat is accepted, and is classified on the way. In
parallel the block's sample statistics are added into per-class accumulators.
At the end of a picture the solver turns the accumulators into the filter set
that the filter stage uses on the next picture.

The block is one flat hard macro on ASAP7 at 1.0 GHz, with nine SRAM macros
and about 96,500 standard cells. The ports and registers, and what the host and
the neighbouring stages see at them, are specified in the interface
description. This document specifies the function bit for bit, the units, the
memories, clocking and the floorplan. The Python model in ``model/`` follows
it exactly and is the reference for every check of the testbench.

VVC figures used here are taken from ITU-T H.266 (Versatile video coding),
clause 8.8.5 (adaptive loop filter process): the luma classification, the
transpose tables, the 7x7 diamond and the clipping table.

Block format
------------

A block is 12 beats of 128 bits. Beats 0 to 9 carry rows 0 to 9 of the
reconstructed 10x10 window around the 4x4 block, ten 10-bit samples each in
bits 99:0, sample 0 in the low bits. Window position (y, x) holds picture
sample (Y0 - 3 + y, X0 - 3 + x), where (Y0, X0) is the block's top-left
sample, so the block itself is window rows and columns 3 to 6. Beats 10 and 11
carry the original 4x4 samples, two rows of four each in bits 79:0: beat 10
holds rows 0 and 1, beat 11 rows 2 and 3, row-major, sample 0 in the low bits.
Unused bits are zero and are ignored.

``in_last`` marks beat 11 of every block. ``in_pic_start`` is sampled with
beat 0 and marks the first block of a picture. ``in_pic_end`` is sampled with
beat 11 and marks the last block of a picture. A block may carry both.

Framing
~~~~~~~

The beat count starts at 0 after reset and counts accepted beats. A beat whose
``in_last`` does not match the count (``in_last`` on a count other than 11,
or a count of 11 without ``in_last``) is a framing error. The error sets the
sticky ``FRAME_ERROR`` status bit, the next beat is taken as beat 0, and
statistics gathering stops until the next block that carries
``in_pic_start``. Blocks are forwarded east in every case. A block that ends
in a framing error carries class 0 and transpose 0 on its ``out_last`` beat.

Gathering
~~~~~~~~~

A picture is gathered from the block that carries ``in_pic_start`` up to and
including the block that carries ``in_pic_end``. Gathering is armed by
``in_pic_start`` and disarmed by the block with ``in_pic_end``, by a framing
error and by a core reset. A picture starts when beat 0 of its first block is
accepted, so a picture whose first block ends in a framing error has started
and is dropped. A block
that arrives while gathering is disarmed is classified and forwarded, but its
statistics are dropped, and an ``in_pic_end`` on it starts no solve. A block
with ``in_pic_start`` that arrives while a picture is being gathered drops the
unfinished picture and starts a new one.

Forward path
------------

Every accepted beat leaves on the east port exactly 8 ``core_clk`` cycles after
the edge that accepted it, with ``out_data``, ``out_last``, ``out_pic_start``
and ``out_pic_end`` equal to the inputs. In cycles without an accepted beat
``out_valid``, ``out_last``, ``out_pic_start`` and ``out_pic_end`` are 0 and
``out_data`` holds its last value. ``out_class`` and
``out_transpose`` carry the block's class and transpose index on the beat
with ``out_last`` and are 0 on every other beat. The east port has no ready
signal. The delay line is not reset. While ``in_ready`` is 0 it fills with
empty beats, so after a reset of 10 cycles the east port is idle and every
beat accepted before the reset still leaves 8 cycles after it was accepted.

Classification
--------------

The classifier works on the 10x10 window ``w`` row by row as rows arrive. The
four Laplacians at window position (y, x) are

* ``V(y, x) = |2 w(y,x) - w(y-1,x) - w(y+1,x)|``
* ``H(y, x) = |2 w(y,x) - w(y,x-1) - w(y,x+1)|``
* ``D0(y, x) = |2 w(y,x) - w(y-1,x-1) - w(y+1,x+1)|``
* ``D1(y, x) = |2 w(y,x) - w(y-1,x+1) - w(y+1,x-1)|``

Each sum ``sumV``, ``sumH``, ``sumD0`` and ``sumD1`` adds its Laplacian over
the 32 positions (a, b) and (a+1, b+1) for a and b in {1, 3, 5, 7}. Every
sum is below 2^17.

* ``hv1 = max(sumV, sumH)``, ``hv0 = min(sumV, sumH)``, ``dirHV = 1`` if
  ``sumV > sumH`` else 3
* ``d1 = max(sumD0, sumD1)``, ``d0 = min(sumD0, sumD1)``, ``dirD = 0`` if
  ``sumD0 > sumD1`` else 2
* if ``d1 * hv0 > hv1 * d0`` (exact 34-bit products): ``hvd1 = d1``,
  ``hvd0 = d0``, ``main = dirD``, ``second = dirHV``; otherwise
  ``hvd1 = hv1``, ``hvd0 = hv0``, ``main = dirHV``, ``second = dirD``
* ``strength = 2`` if ``2 hvd1 > 9 hvd0``, else 1 if ``hvd1 > 2 hvd0``,
  else 0
* ``activity = min(15, (sumV + sumH) >> 8)``, which is H.266's
  ``Clip3(0, 15, (sumOfHV * 64) >> (4 + BitDepthY))`` (clause 8.8.5.3,
  away from the virtual boundary) at 10 bits
* ``class = varTab[activity]``, plus ``5 * (2 * (main & 1) + strength)`` when
  ``strength`` is not 0, with ``varTab = {0,1,2,2,2,2,2,3,3,3,3,3,3,3,3,4}``
* ``transpose = transposeTable[2 * main + (second >> 1)]`` with
  ``transposeTable = {0,1,0,2,2,3,1,3}``

Note that VVC reference software forms the direction products in 32 bits. This
design uses exact products, so a block at the extreme of the range may classify
differently from that software.

Differences and target
----------------------

The 12 coefficients of the 7x7 diamond pair the positions (dy, dx) and
(-dy, -dx) around the current sample:

== ======= == ======= == ======= == =======
k  (dy,dx) k  (dy,dx) k  (dy,dx) k  (dy,dx)
== ======= == ======= == ======= == =======
0  (3,0)   3  (2,-1)  6  (1,0)   9  (0,3)
1  (2,1)   4  (1,2)   7  (1,-1)  10 (0,2)
2  (2,0)   5  (1,1)   8  (1,-2)  11 (0,1)
== ======= == ======= == ======= == =======

The transpose index permutes them. Position k is served by coefficient
``idx[t][k]``:

* t = 0: 0 1 2 3 4 5 6 7 8 9 10 11
* t = 1: 9 4 10 8 1 5 11 7 3 0 2 6
* t = 2: 0 3 2 1 8 7 6 5 4 9 10 11
* t = 3: 9 8 10 4 3 7 11 5 1 0 2 6

For each of the 16 samples (sample s at block row s >> 2 and column s & 3,
window position (3 + (s >> 2), 3 + (s & 3))) with current value ``c``, the
difference of coefficient j is

``d[j] = clip(p - c, C[j]) + clip(q - c, C[j])``

where p and q are the two window samples at the position k with
``idx[t][k] = j`` and ``clip(v, C) = min(C, max(-C, v))``. ``C[j]`` is the
clipping value of coefficient j's clip index (0 to 3), from the VVC luma
table at 10 bits: 1024, 128, 32 and 8. Every ``d[j]`` lies in [-2046, 2046].
The target is ``e = org - c`` in [-1023, 1023].

Products and statistics
-----------------------

Each sample gives 90 products and the target energy. Product n is

* n = 0 to 77: ``d[j] * d[k]`` over the upper triangle, ordered j = 0 with
  k = 0 to 11, then j = 1 with k = 1 to 11, and so on
  (``n = 12j - j(j-1)/2 + (k - j)``)
* n = 78 + j: ``d[j] * e``
* statistic 90: ``e * e``

A block sum is the sum over the block's 16 samples (27 bits signed, 24 bits
for the energy). The per-class statistic t of a picture is the sum of the
block sums of every gathered block of that class, held in 48 bits. The
magnitude of a product is below 2^22 and of a block sum below 2^26, so no sum
over any set of blocks overflows 48 bits while a picture has fewer than
2^21 blocks (8K pictures have 2,073,600). Longer pictures are outside the
specification and wrap.

Lanes
~~~~~

LANES multiply-accumulate lanes form the 90 products. P = ceil(90 / LANES) is
the number of phases per sample, and lane i in phase p forms product
``LANES * p + i`` (lanes past product 89 in the last phase form nothing). A
sample is presented for P cycles, so a block takes 16 P cycles: 80 at 18 lanes
(200 Msample/s at 1.0 GHz). LANES is 18.

Statistics memory
-----------------

Two banks of four ``fakeram_256x128`` hold the 48-bit statistics of two
pictures. The 91 statistics of a class form 12 groups of eight (group g holds
statistics 8g to 8g+7, and slots past 90 are zero). A group is packed into
three 128-bit rows as one 384-bit word, slot s in bits 48s+47:48s of
``{row2, row1, row0}``. SRAM ``m_k`` of a bank holds groups k, k+4 and k+8 of
every class, group k + 4i of class c at rows ``9c + 3i`` to ``9c + 3i + 2``.
Rows 225 to 255 are free for the solver.

A 25-bit touched mask per bank replaces clearing. The first update of a class
in a picture writes the block sums without reading. The mask is cleared when a
picture starts gathering into the bank. Reads are registered at the SRAM pins
before any add, and writes come from a register.

Picture N gathers into one bank while the solver works on picture N-1 in the
other. When the last update of a picture has been written, the bank closes and
passes to the solver, and the next picture gathers into the other bank. If the
solver still holds that bank, the first update of the new picture waits and the
input stalls.

Statistics update
~~~~~~~~~~~~~~~~~

An update adds the 91 block sums of one block into the 36 rows of its class,
nine in each SRAM of the gathering bank. The four slices of ``alf_stats``
(``g_slice[k]``, one per SRAM) work in parallel on the same row index. An
update takes 22 cycles, steps 0 to 21, and a new one starts only in a cycle
when none is running, so at most one is in flight. A block takes 80 cycles,
so the update never limits the rate. Row r (0 to 8) of class c passes these
steps in every slice:

.. list-table::
   :header-rows: 1

   * - Step
     - Registers loaded at the end of the step
     - Work
   * - 2r
     -
     - read of row 9c + r
   * - 2r + 1
     - ``read_word``, ``addend_word``
     - the word read (zero for an untouched class) and the block sums of the
       same row, taken at the SRAM pins
   * - 2r + 2
     - ``chunk_word``, ``chunk_generate``, ``chunk_propagate``
     - each 16-bit chunk summed with a carry in of 0, its carry out, and
       whether a carry in would pass through it
   * - 2r + 3
     - ``write_word``, ``carry_kept``
     - the carry into each chunk resolved and added, and the carry out of bit
       127 kept for the next row
   * - 2r + 5
     -
     - write of row 9c + r from ``write_word``

Reads fall on even steps and writes on odd ones, so the single port of an
SRAM is never asked for both in one cycle. The carry into chunk j is the
carry out of chunk j - 1, or 0 where a slot begins, which is at chunk j when
j mod 3 equals r mod 3. Slots 2 and 5 straddle two rows, so chunk 0 of rows
with r mod 3 at 1 or 2 takes ``carry_kept`` from the row before. The add is
split at the chunk boundaries so that no cycle holds a chunk adder and the
carry chain in series, since the two together made the longest path of the
block. The first add step holds a 16-bit add, and the second a chain of eight
AND-OR steps and a 16-bit increment.

The pipeline has no read-after-write hazard on an SRAM row, for these
reasons:

* Within an update the nine rows of a slice are distinct. Each is read once,
  at step 2r, and written once, at step 2r + 5, and no later step reads it.
* The next update starts at the earliest in the cycle after step 21, which
  writes the last row. Its first read therefore follows every write of the
  update before, also when both blocks have the same class.
* Every pipeline register is loaded once per row and read before it is loaded
  again. ``read_word`` and ``addend_word`` of row r are read at step 2r + 2
  and reloaded at the end of 2r + 3. ``chunk_word`` and its carry bits are read
  at 2r + 3 and reloaded at the end of 2r + 4. ``write_word`` is read by the
  write at 2r + 5 and reloaded at the end of that step. ``carry_kept`` of row
  r is read by row r + 1 at step 2r + 5 and reloaded at the end of it.
* Row 0 of an update begins a slot at chunk 0, so the ``carry_kept`` that the
  update before left behind, or an unknown one after reset, is never added.
* The bank closes at step 21 with its last write, so the solver never reads a
  row that is still in the pipeline.

Solver
------

The solver runs once for each gathered picture. All arithmetic below is
exact integer arithmetic. ``>>`` is an arithmetic shift right (floor), and
``sat32(v)`` clamps v to [-2^31, 2^31 - 1]. The RTL must hold every
intermediate wide enough to be exact.

Prefix sums and exponent
~~~~~~~~~~~~~~~~~~~~~~~~

The solver first replaces the closed bank's class statistics by prefix sums
over classes, ``P[c][t] = sum of S[c'][t] for c' <= c``, where an untouched
class counts as zero. Each prefix sum fits 48 bits under the picture size
limit above. The sum of statistic t over a contiguous class range [a, b] is
``P[b][t] - P[a-1][t]`` (``P[-1] = 0``).

The shared exponent of the picture is ``s = max(0, bitlen(m) - 31)``, where m
is the largest of the 13 totals ``P[24][t]`` for the 12 diagonal statistics
``d[j] d[j]`` and the energy, and ``bitlen(0) = 0``. By the Cauchy-Schwarz
inequality no statistic of any class range exceeds m in magnitude, so every
shifted value fits 32 bits signed.

Solving one class range
~~~~~~~~~~~~~~~~~~~~~~~

For a range [a, b] the solver forms ``R[j][k] = (sum of product n(j,k)) >> s``
for ``j <= k`` (``R[k][j] = R[j][k]``), ``r[j] = (sum of 78 + j) >> s`` and
``E = (sum of 90) >> s``. It then factors R as ``L D L^T`` column by column,
with L in Q16 (16 fractional bits) and D in statistic units:

.. code-block:: text

   for j in 0..11:
     W[k]    = sat32((L[j][k] * D[k]) >> 16)                 for k < j
     D[j]    = sat32(R[j][j] - ((sum over k<j of L[j][k] * W[k]) >> 16))
     if D[j] > 0:
       e[j]     = bitlen(D[j])
       recip[j] = floor(2^(30 + e[j]) / D[j])                 # in (2^30, 2^31]
     else:
       recip[j] = 0                                           # bad pivot
     for i in j+1..11:
       U       = sat32(R[i][j] - ((sum over k<j of L[i][k] * W[k]) >> 16))
       L[i][j] = sat32((U * recip[j]) >> (14 + e[j]))  if D[j] > 0 else 0

Forward and back substitution follow, and a pivot that is not positive zeroes
its coefficient while the rest of the solve goes on:

.. code-block:: text

   for i in 0..11:    z[i] = sat32(r[i] - ((sum over k<i of L[i][k] * z[k]) >> 16))
   for i in 0..11:    w[i] = sat32((z[i] * recip[i]) >> (14 + e[i]))  if D[i] > 0 else 0
   for i in 11..0:    c[i] = sat32(w[i] - ((sum over k>i of L[k][i] * c[k]) >> 16))  if D[i] > 0 else 0

The coefficient is c rounded half away from zero to 7 fractional bits and
clamped: ``f[i] = clamp(sign(c[i]) * ((|c[i]| + 256) >> 9), -128, 127)``.

The distortion of the range with these coefficients is

``dist = (E << 14) - ((sum of f[j] r[j]) << 8) + sum over j, k of f[j] f[k] R[j][k]``

which is the squared error of the filtered target scaled by 2^14 and by
2^-s. It lies within 2^55 in magnitude.

A near-singular system can give a filter that is worse than none, since the
factorization truncates and the coefficients are clamped. When ``dist``
exceeds ``E << 14``, the distortion with every coefficient 0, the range takes
zero coefficients and ``dist = E << 14``.

Greedy merge
~~~~~~~~~~~~

Groups are contiguous class ranges. The solver starts from 25 groups of one
class each, solves every group and every adjacent pair, and keeps each
group's distortion and each pair's merged distortion. A merge step joins the
adjacent pair with the smallest ``dist(pair) - dist(left) - dist(right)``
(ties to the lowest pair), which re-solves only the pairs that the new group
forms with its neighbours. The step count runs from 25 groups to 1.

The cost of a grouping with G groups is
``sum of dist + ((G * LAMBDA) << 14) >> s``, with the picture's ``LAMBDA``
setting in squared sample error per filter. The grouping with the lowest cost
is kept, ties to the one with more groups. Its coefficients become the
picture's filter set: class c gets the 12 coefficients of the group that
holds it. The picture distortion ``Dpic`` is the sum of dist over that
grouping, and the distortion ratio is
``ratio = min(2^32 - 1, floor(4 max(Dpic, 0) / Etot))`` with
``Etot = P[24][90] >> s``, or 0 when ``Etot`` is 0. A ratio of 65,536 means
that the filter leaves the error as it was.

Clip-index trial
~~~~~~~~~~~~~~~~

The difference generator uses one clip index per coefficient for a whole
picture, latched when the picture starts. The current clip set is C. With
``TRIAL_EN`` set, each solved picture can start one trial: a copy T of C with
one index changed, first used by the next picture to start.

* Trial order: positions 0 to 23, coefficient ``q >> 1`` of position q,
  index plus 1 at even q and minus 1 at odd q. A new trial takes the first
  position from the order pointer on whose change stays in 0 to 3, and the
  pointer moves past it, wrapping after 23.
* A picture that starts while a trial waits gathers with T and makes the
  trial active. Any other picture gathers with C.
* When a picture gathered with T is solved, T replaces C if the picture's
  ratio is lower than the reference ratio, and the reference becomes that
  ratio. Otherwise C stays. Either way the trial ends.
* When a picture gathered with C is solved, its ratio becomes the reference.
* After these steps, a solved picture whose ``TRIAL_EN`` is set starts a new
  trial when none is waiting or active.
* A picture that starts with ``TRIAL_EN`` clear gathers with the ``CLIP``
  setting, which becomes C, and cancels any waiting or active trial. The
  first picture after a core reset also takes C from ``CLIP``.
* A trial whose picture is dropped before its end is cancelled.

A core reset invalidates the reference and returns the order pointer to
position 0, and no trial starts until the reference is valid. A picture
gathered with a trial that was cancelled before its solve changes neither C
nor the reference, and leaves a trial that became active after the cancel
active until the picture that took it is solved. A picture takes its trial
decision with its settings snapshot, so "starts" above means the snapshot,
which can come after a solve that ends while the picture waits for a free
slot.

A range whose energy sum is exactly 0 has ``r = 0`` by the same inequality,
so its coefficients and its distortion are 0. The solver may take that result
without a solve.

Publication
~~~~~~~~~~~

The solver builds the filter set in one half of ``u_solve_mem`` and publishes
it at the end of the solve by swapping the halves, together with a count of
published pictures, the group count, the exponent, the clip set that the
picture used and the ratio. Publication is atomic in the core clock domain.

Cycle budget
~~~~~~~~~~~~

A picture takes at most 25 single solves, 24 pair solves and two pair solves
for each of 23 later merge steps, 95 solves in all, plus the prefix pass and
the copies of the filter set. The solver takes at most 150,000 cycles per
picture, from the later of the picture's last beat and the previous
publication, to its publication. The testbench measures it and the run
records it. With the picture-end hold, a 2160p24 picture at 18 lanes is
518,400 blocks of 80 cycles in 41.67 ms, which leaves 194,667 cycles for the
solve, the host's read of the set and the settings snapshot.

A picture with non-zero target energy is never published sooner than 200
cycles after its last beat is accepted, so a core reset asserted within that
time always drops it.

Picture-end hold
----------------

When ``HOLD_EN`` is set for a picture, ``in_ready`` stays 0 after the picture's
last beat until its filter set is published and the host has written
``RELEASE`` after the publication, or until a configuration reset ends the
hold as the interface description states (Where requests meet). The filter
stage filters the next picture with the new set, and the set reaches it only
through the register port, so the hold covers the host's read.
With ``HOLD_EN`` clear the next picture flows on while the solver works.

Settings
--------

The settings live in configuration-domain registers. The core takes a
snapshot of all of them through one crossing of the held set after a picture
starts and before the next block is accepted, and the picture uses that
snapshot throughout, including its solve and its hold. While the
configuration domain is in reset the core takes the reset defaults, which it
also holds as constants, and never waits for that domain.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at 250 MHz. They are
asynchronous. Every crossing is a two-flop synchronizer or data held under
one. Timing is closed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and
hold also at FF.

Each domain has its own active-low reset pin. The pin is taken through a
two-flop synchronizer in its domain, for assertion as well as release, and the
synchronized reset is used as a synchronous reset. ASAP7 scan flops have no
asynchronous reset. The port handshake output of the domain (``in_ready`` or
``reg_ack``) is a register that falls at the first edge after the synchronized
reset is seen, and the logic behind it is reset from the next edge on, so no
port accepts a transfer while the logic behind it is in reset. On release the
logic leaves reset at least one cycle before the handshake output can rise.
The configuration reset pin also has a synchronizer of the same kind in the
core domain. From it the core reads the release, result-read, status and
framing levels of the configuration domain as idle while that pin is
asserted, from power-up on, before ``cfg_clk`` has clocked the reset into the
configuration domain's flops, and until the configuration domain's own port
reset has ended. The settings snapshot and the solver's hold follow the
configuration domain's port reset alone, through the core's synchronizer of
it.
``test_mode`` bypasses the synchronizers. With ``test_mode`` at 1, in
capture as well as in shift, each reset pin drives its domain's handshake
output and logic reset directly, without the synchronizer delay and without
the one-cycle order between them. The tester changes the resets only while
the ports are idle. A reset must last at least 10
cycles of its clock with the clock running.

Only control state is reset: valids, counters, state machines, touched masks
and handshakes. Data registers are not.

A core reset alone drops the picture being gathered, both banks and any solve,
clears the publication count and the clip trial state, and disarms gathering
until the next ``in_pic_start``. The forward path keeps running. A block cut by
the reset carries class 0 and transpose 0. The host's accesses still complete.
A configuration reset alone returns the settings to their defaults and leaves
the data path running at full rate.

Register port timing
~~~~~~~~~~~~~~~~~~~~

The result read time and the status delays of the interface description are
derived here for ``core_clk`` at 1.0 GHz and ``cfg_clk`` at 250 MHz. A
two-flop synchronizer samples a change at the first edge of its clock that
comes after it. If that edge goes metastable and resolves to the old value,
the next edge samples it, so a change is sampled at most one period of the
receiving clock after it happens, and it leaves the synchronizer one edge
later. Edge 1 below is the first ``cfg_clk`` edge after the event.

A result read whose ``reg_req`` rises before edge 1 takes these steps:

* Edge 1 registers the request and edge 2 raises the read level.
* The level crosses in up to 2 core cycles. Two more raise ``res_req`` and
  mark the read as pending in the solver.
* The read waits up to 7 cycles for the solver memory port, where writes come
  first. Only write-backs of the arithmetic pipeline come more than 3 in a
  row, and while they come no slot can read, so they stop after the 7 stages
  of the pipeline. The writes of the bank and merge units come at most 3 in a
  row and never meet those of the pipeline.
* The memory read, the read data register and ``res_valid`` take 3 cycles,
  and the acknowledge level rises in 1 more, at most 15 core cycles after
  edge 2.
* Edge 6 comes 16 ns after edge 2, at least 1 ns after the acknowledge
  level rises, so it samples the level at the latest. Edge 7 passes it on
  and edge 8 raises ``reg_ack``.

A publication or a settings snapshot does not delay a read. A result read
that follows another at once is not delayed either. The core drops its busy
and acknowledge levels within 3 core cycles of the edge that raises
``reg_ack``, so they are back at 0 in the configuration domain two edges
later, before the host's next request can be registered.

The configuration reset synchronizer samples a falling ``cfg_rst_n`` at edge
1, or at edge 2 when edge 1 goes metastable, and raises the port reset one
edge later. ``reg_ack`` can therefore still rise at edges 1 to 3 and is 0
from edge 4 at the latest, so a host that drops ``reg_req`` raises its next
request no earlier than edge 4. A request first registered at edge 4 or
later is served only after the reset.

The same synchronizer samples a rising ``cfg_rst_n`` within one ``cfg_clk``
period and lowers the port reset two edges later, at most 12 ns after the
pin. A two-flop synchronizer in the core samples that within one core cycle
and passes it on one edge later, so the core sees the configuration domain
in reset up to 14 ns after the pin. The hold ends at a reset that the core
still sees in the cycle after the publication. A pin that rises up to 13 ns
before the publication can therefore end the hold, and one that rises 4
``cfg_clk`` cycles (16 ns) or more before it cannot.

``CORE_RESET`` follows the core's port reset through one register. The core's
reset synchronizer and that register raise it within 3 core cycles of the
pin, so a pin asserted before edge 1 is sampled by edge 2, leaves the
synchronizer at edge 3 and sets the flag at edge 4. A framing error raises a
four-phase request 1 core cycle after its beat, and a beat accepted before
edge 1 likewise sets ``FRAME_ERROR`` at edge 4. A request waits until the
previous one has completed its handshake:

* A flag set at edge F can be cleared at edge F + 1 at the earliest. The
  previous request is then still returning, and the next one sets the flag at
  edge F + 6, 5 edges after a beat that follows the clear.
* A request raised during a configuration reset is acknowledged without
  setting the flag, and the core lowers it only once it sees the domain out
  of reset. With the domain's reset ending at edge R, the next request sets
  the flag at edge R + 6, 6 edges after a beat that follows the reset.

The bound is therefore 6 ``cfg_clk`` cycles for both flags.

Modes
-----

``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1,
and the tester then runs both clocks at 100 MHz on the same edges, so they are
synchronous in that mode. Capture uses the ``func`` constraints. Full scan
uses 16 chains of near equal length, stitched by location after global
placement. Chains 0 to 14 hold ``core_clk`` flops. Chain 15 holds the
``cfg_clk`` flops, then core flops after a lockup latch. The SRAMs are not
scanned, and their chip enables are held off while ``scan_en`` is 1.

The ``shift`` constraints time the step of chain 15 through its lockup latch
for setup and hold on the common edges. The functional crossings carry nothing
while ``scan_en`` is 1, and keep the bound and the missing hold check of the
``func`` mode.

Once the clock tree is built, each chain keeps its flops but is reordered so
that the flops of one leaf clock net follow each other. Only the steps
between leaf nets then see the skew of the tree, which cut the hold misses
after the tree from 9,154 to 3,976 endpoints (runs/first_clock_tree.rst).

Clock tree
----------

The core clock tree is one tree for flops and SRAM clock pins. The tree is
built for the flops and clock gates. Each SRAM clock pin then gets a clock
buffer of its own, fed from the ungated tree one level above the leaf buffer
nearest to it, so that the SRAM is clocked one buffer ahead of the flops.
The SRAM inputs need 50 ps of hold, and the early SRAM clock gives the flops
that drive them that hold without delay cells, while setup into the SRAMs
keeps its room. The port budgets count from the mean clock arrival at the
registers, so the SDC is read again once the tree exists.

Before the tree is built, the group of each clock gate is cut by location
into parts of at most 40 um (width plus height), and every part gets its own
copy of the gate with the same clock, enable and test enable, placed at the
centre of its registers. A leaf net then never spans the SRAM row.

Clock transitions are held to 60 ps at the typical corner by sign-off. The
slow corner gives clock pins about 1.35 times the typical slew, so the
constraints set 80 ps on clock paths at every corner, and 320 ps on data
paths, the library's limit.

The ECO stage on the routed database runs up to two rounds of one repair.
Each round reads the extraction of the route that it starts from, made in a
session of its own that writes no database, because the extractor orders
the wires that it reads and a database written after it no longer routes
with those wires kept. A round passes its route on unchanged when that
route meets the sign-off's limits on the extraction: setup and hold slack at
or above zero at both corners, no pin over the slew or capacitance limit,
and the skew over the registers of ``core_clk`` within the limit below. The
test is at the limits, not at the repair's margins, because a new route
reads some paths lower than the repair's estimates did (in the ninth
routing run hold was repaired to +10.0 ps and the route then gave
+6.3 ps), and a test at the margins would route again after every round.
The second round repairs what the first round's route left.

A round that has something to repair does, in order:

* It sizes up every buffer with a load over the slew limit until all loads
  of its net are 20% under the limit on the extracted wire, since the
  electrical repair leaves such nets alone (eighth routing run).
* It balances the clock tree of ``core_clk`` (below).
* It repairs data slew and capacitance to 20% under their limits, setup to
  a margin of 10 ps and hold to 10 ps, with the nets that it creates or
  changes estimated from their Steiner trees, and then the electrical limits
  and hold once more after the hold buffers. The slew margin covers the
  move of a load pin's slew from one route to the next: up to 23% in the
  sixth routing run. Nets that the repair creates have no extracted
  parasitics in its session, so it sets no fanout limit: with one, it hung
  64 loads on single small buffers that routed far over the limit (seventh
  routing run).
* It legalizes only the new and resized cells, gives their nets and the
  nets whose pins changed new global routes, and routes the whole block
  again from its global routes, in a session of its own. A route that keeps
  the wire of every net that the repair left alone is available
  (``FLOW_ECO_KEEP_WIRES=1``), but on this block it was no faster than the
  whole route (tenth routing run).

The clock balance: the registers of ``core_clk`` fall into groups that share
a clock gate, or a leaf buffer where no gate is above them. On an
extraction, the registers of a group arrive within a few ps of each other,
while the tree builder, which balances on its own estimates, leaves the
groups' means spread over 145 ps at SS. A group's offset from the mean
changes by 0.9 ps (standard deviation) from the flow's detailed route to a
route of the whole block two ECO routes later, so a balance made on one
extraction carries to the next route. At global routing the offsets are
still 7.5 ps off (standard deviation; up to 30 ps for a gated group), and
after the tree 16.4 ps (eighth and eleventh routing runs). So the round
makes groups that are more than 30 ps late faster (the gate and the buffers
below it, or the leaf buffer, and tree buffers above that drive only late
groups, become SLVT cells), and then gives every group that is early by
more than half a buffer step a clock buffer behind its gate or leaf buffer,
in passes, until each group's mean is within half a step of the target: the
latest group less 15 ps at SS. The repair then times setup and hold on the
balanced tree.

The skew over the registers of a clock is held to a tenth of its period less
the setup uncertainty, the hold uncertainty and the 10 ps hold margin of the
flow, which the constraints already charge to every path:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty and margin (ps)
     - Skew limit (ps)
   * - ``core_clk``
     - 1000
     - 30
     - 8 + 10
     - 52
   * - ``cfg_clk``
     - 4000
     - 100
     - 8 + 10
     - 282

Threshold-voltage ECO
---------------------

The block is closed with LVT used freely and SLVT under its cap. After that,
logic cells of the closed, routed database are swapped to their RVT twins
by slack, for leakage, and RVT must then be at least 35% of the standard
cells, counted without tap, fill and decap cells. SLVT stays at most 25%. The three flavours share footprint,
pins and routing obstructions and differ only in their implant layers, so
every cell keeps its place and every wire stays. Only the database, the
netlist, the parasitics and the GDS are written again. Clock tree cells are
never swapped, nor are cells marked do-not-touch.

Cells are taken in order of their worst setup slack at SS in ``func``, in
steps from 300 ps down to 35 ps. RVT is about 40% slower than LVT at SS (a
``NAND2xp5`` goes from 11.5 to 16.0 ps), so a path with slack S and about
1000 - S ps of logic can take a full swap only if 0.4 (1000 - S) is at most
S less the margin, that is from about 290 ps. Below that the steps come down
slowly and each is checked before the next. A cell swapped back is not
offered again.

Each mode is then timed at SS and at FF, one corner in a session, on the
frozen database's extraction (the swap moves no wire). An endpoint fails if
its slack falls below the ECO's margin and below its own slack in the frozen
database, and a pin fails if its slew, capacitance or fanout is over its
limit and worse than before. The swapped cells behind a failure are swapped
back, and the check is repeated until a whole round of the four sessions
changes nothing.

The cells behind a setup failure are those of its path, the loads of the
path's nets, the capture register and the registers on its clock net. If
none of them is swapped, the cones of the path cells' side inputs are
searched three nets deep: the timer gives a cell's output the worst slew
over all its input arcs, so a slower edge at a side input slows the path's
next stage. Searched for every failure, those cones swapped back 4,000 to
6,000 cells a step on the ninth routing run's database, so they are taken
only when the path itself holds no swapped cell. A failure with no swapped
cell behind it stops the ECO.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Derivation
   * - Setup
     - 5 ps
     - The flow's ECO stage read the sign-off's setup slack at SS exactly on the same extraction (fourth routing run). The remaining difference is the port budgets' reference register, chosen before the swap here and after it at sign-off. An RVT flop has 0.02 fF less clock-pin load than an LVT one, which moves a leaf net by far less than 1 ps. The flow repairs setup to 10 ps on the routed database, so the ECO may spend half of it.
   * - Hold
     - 3 ps
     - A two-corner session read FF hold 2.3 ps worse than the sign-off (fourth routing run). Sessions of one corner remove that cause, and the margin still covers it. Swapped data cells only slow a path, so hold mostly improves.
   * - Electrical
     - 0
     - Slew, capacitance and fanout are judged against the limits themselves.
   * - RVT goal
     - every step
     - The closed database is over the 35% floor before any swap (66.1% in the sixth routing run), so the floor alone would leave the ECO nothing to do. The goal is leakage: every step down to 35 ps is taken, and each LVT or SLVT logic cell whose worst setup slack at SS reaches the step is offered. The floor stays a check on the result.

A slack or slew within 0.1 ps of its frozen value counts as unchanged,
since the electrical report rounds to 0.01 ps.

In ``shift`` the value of ``scan_en`` is set on the scan flops' SE pins and
not on the port. OpenSTA passes no clock edge through an ICG whose SE is
held at 1, which would leave every register behind a clock gate untimed in
this mode.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Cells
   * - Input buffer
     - ``alf_in_buf``
     - beat count, framing, gathering flag, a fill and a work buffer of 920 bits, ``in_ready``
     - 2,105
   * - Forward path
     - ``alf_fwd``
     - 8-stage delay line west to east, class and transpose on beat 11
     - 954
   * - Classifier
     - ``alf_classify``
     - Laplacians row by row, class and transpose
     - 7,203
   * - Difference generator
     - ``alf_diff``
     - one sample every P cycles: 12 clipped differences and the target
     - 9,016
   * - MAC lanes (18)
     - ``alf_lane``
     - operand select, 12x12 multiply in two stages, one-cycle accumulate
     - 31,194
   * - Block sums
     - ``alf_blocksum``
     - energy squarer, hold register of the 91 block sums
     - 6,414
   * - Statistics update
     - ``alf_stats``
     - read-add-write of the class accumulators, touched masks, bank ownership
     - 14,324
   * - Solver
     - ``alf_solver``
     - prefix sums, merge, LDL^T, coefficients, clip trial, publication
     - 25,200
   * - Register port
     - ``alf_regs``
     - settings, status, result reads, crossings
     - 656
   * - Wrappers
     - ``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - 
     - 

The cell counts are those of each unit synthesized alone with the flow's
settings at LANES 18 (first synthesis record), and for the statistics unit
with its deferred-carry row add (``make synth`` with ``DESIGN_NAME=alf_stats``
at commit 84b6a8b, 15,117 before). Flat synthesis of the whole
block gives 95,164 cells (sixth routing run, commit 84b6a8b), fewer than the sum, because
logic is shared across unit edges. This is the planned size. The first
estimate of about 51,000 cells was made before any synthesis.

A block buffer keeps the 76 window samples that some diamond of the block
reaches and the 16 original samples, 920 bits. The input buffer fills one
buffer and copies it into the work buffer when the difference generator takes
the block, which saves a 920-bit select against two alternating buffers. The
classifier keeps its own two rows of history. The difference generator's
output register is replicated for each group of six lanes, and each copy is
placed with its group.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_stats_b0_m0`` to ``u_stats_b0_m3``
     - ``fakeram_256x128``
     - accumulator bank 0
   * - ``u_stats_b1_m0`` to ``u_stats_b1_m3``
     - ``fakeram_256x128``
     - accumulator bank 1
   * - ``u_solve_mem``
     - ``fakeram_256x64``
     - solver working matrix, distortions, two filter sets

The macros sit behind the wrappers ``sram_256x128`` and ``sram_256x64``. The
kit's simulation model ORs a write into the old word, so the project keeps its
own model for simulation. A read returns the word at the rising edge after the
access, and a read in a cycle that writes the same address returns the old
word.
