===========================
sesheke-rsdec specification
===========================

1 Design
========

The block is the C2 decoder of a tape format controller. It receives RS(240,224)
codewords over GF(2^8) on a 32-bit stream, four symbols per beat, and each symbol
carries a 4-bit reliability from the C1 decoder. The code has 16 parity symbols and
corrects eight symbol errors or sixteen erasures. Each codeword is decoded by
generalized-minimum-distance (GMD) trials, which erase more and more of the least
reliable symbols. The first candidate that passes the algebraic checks and the distance
test is the result. The corrected codeword leaves on a second 32-bit stream with its
reliabilities and a status word.

The 144-bit write bus of the buffer manager crosses the block from west to east through
two pipeline registers in its own clock domain. Configuration and counters are on APB in
a third clock domain. The ports, the stream protocol and the registers are specified in
the interface document.

Two revisions are built from one RTL tree with the same top module ``rsdec``. They
differ only in the revision package, which sets the bit ``FINAL``. The following table
compares them.

============  ================  =================================
revision      level             reliability code 0
============  ================  =================================
base          ``rsdec``         ordinary lowest reliability
final         ``rsdec_final``   certain erasure (failed C1 row)
============  ================  =================================

Both revisions have the same ports, pin placement, outline and macro placement. The
number of roots searched per cycle, P, is the localparam ``ROOTS_PER_CYCLE`` in
``rtl/rsdec_pkg.sv``. It is 8 until the first synthesis (section 10).

2 Code conventions
==================

The conventions below are fixed. The reference model, the RTL and the testbench use them
without exception.

==================  ==========================================================
item                convention
==================  ==========================================================
field               GF(2^8), primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
                    (0x11d), alpha = 0x02
generator           g(x) = (x - alpha^1)(x - alpha^2) ... (x - alpha^16),
                    systematic encoding
codeword            c(x) = c_0 + c_1 x + ... + c_239 x^239
stream index        j = 0 to 239 in order of arrival, symbol j carries c_(239-j)
message, parity     j = 0 to 223 are message symbols, j = 224 to 239 parity
position            the stream index j of a symbol
locator             X_j = alpha^(239 - j)
syndromes           S_i = r(alpha^(i+1)), i = 0 to 15
reliability code    r = 0 least reliable to r = 15 most reliable
ranked list         R[0..15], the 16 least reliable positions, ordered by r
                    and then by j, both ascending. Entry k has position P_k
                    and reliability r_k.
certain erasures    f0, the number of symbols with r = 0 in the codeword
                    (final revision only, the base revision uses f0 = 0)
==================  ==========================================================

Beat b of a codeword carries the symbols j = 4b to 4b + 3. The lane of each symbol is
given in the interface document, section 3.

3 Decoding
==========

3.1 Trials
----------

A trial erases a prefix of the ranked list and solves for the remaining errors. A trial
with E erasures can correct e errors when 2e + E <= 16.

In the base revision trial t = 0 to 8 erases E_t = 2t positions, the ranked entries 0 to
E_t - 1.

In the final revision the f0 symbols with code 0 are certain erasures. They sort to the
head of the ranked list, so every trial again erases a prefix. Trial 0 erases E_0 = f0
positions and trial t erases E_t = min(f0 + 2t, 16). Trials run while the previous trial
erased fewer than 16 positions, which gives 1 + ceil((16 - f0) / 2) trials. With odd f0
the last trial adds one position, so that it erases 16. A codeword with more than 16
certain erasures fails at once without a trial. The base revision behaves as the final
one with f0 = 0.

The next table shows the erasure counts for a few values of f0.

===========  ==========================================  ========
f0           erasures per trial                          trials
===========  ==========================================  ========
0            0, 2, 4, 6, 8, 10, 12, 14, 16               9
1            1, 3, 5, 7, 9, 11, 13, 15, 16               9
6            6, 8, 10, 12, 14, 16                        6
15           15, 16                                      2
16           16                                          1
17 or more   none, the codeword fails                    0
===========  ==========================================  ========

Field ``last_trial`` of the CONTROL register limits the trial index. Trials above it are
not run.

3.2 Key-equation array
----------------------

The key equation is solved by the reformulated inversionless Berlekamp-Massey (RiBM)
array of Sarwate and Shanbhag, High-Speed Architectures for Reed-Solomon Decoders,
section III. The array has 3t + 1 = 25 identical cells. Cell i holds delta_i and theta_i
and contains two GF(2^8) multipliers, an adder and the theta multiplexer. It is linked
only to cells i - 1 and i + 1, as the answer to the question "RiBM with t iterations"
describes. The discrepancy delta_0, the scale gamma and the update select are broadcast
to all 25 cells, and every step, broadcast included, completes in one cycle. The array
runs one trial to completion before the next and never interleaves codewords. The
halved-iteration variant discussed in the thread "Question on high-speed decoding for
Binary BCH codes" applies to binary BCH codes only and is not used.

Erasures are handled with Forney syndromes inside the array. A combined errata locator
of degree up to 16 would not fit beside its evaluator in 25 cells. A trial therefore has
two phases.

Erasure phase
   The array is loaded with delta_i = S_i for i < 16 and zero above. Each erased
   position with locator X costs one step, delta_i <- delta_(i+1) + X * delta_i, in
   which the second multiplier takes the cell's own delta instead of theta. After E
   steps delta_i is the coefficient of x^(i+E) in Gamma(x) S(x), where the erasure
   locator is Gamma(x) = product of (1 + X_k x) over the erased positions. Cells 16 to
   24 stay zero. The array state and Gamma are saved at the end of each trial's erasure
   phase. The next trial restores them and adds only its new erasures, so no erasure
   step is repeated.

Error phase
   The array sets theta equal to delta, gamma = 1, k = 0 and delta_24 = theta_24 = 1.
   The array then runs 16 - E RiBM steps. Each step computes
   delta_i <- gamma * delta_(i+1) + delta_0 * theta_i. When delta_0 is non-zero and
   k >= 0 it also sets theta_i <- delta_(i+1), gamma <- delta_0 and k <- -k - 1,
   otherwise theta and gamma hold and k <- k + 1.

At the end of the error phase the error locator sigma lies in cells 8 + E and up, with
sigma_0 in cell 8 + E. Its register length is L = (16 - E - k) / 2, computed from the
final k. The high part Omega_h of Psi(x) S(x) is read from cells 0 to min(15, 7 + E),
and the cells above are taken as zero. A fixed window of cells 0 to 15 would add x^(8+E)
sigma(x) to Omega_h whenever E <= 7. That term vanishes at the error positions but not
at the erased ones, so every erased symbol would get a wrong value while the trial still
passed.

The locator unit of the sequencer holds Gamma (17 coefficients) and updates it with the
same broadcast X as the array. It then forms the errata locator Psi = sigma * Gamma, one
coefficient of sigma per cycle, in at most e + 1 cycles. When E = 0, Psi equals sigma
and no cycle is spent.

The error value at a root X_j of Psi is the RiBM form of Forney's formula for a first
root of alpha^1:

   e_j = Omega_h(X_j^-1) / (X_j^16 * Psi'(X_j^-1))

where Psi' is the formal derivative, which keeps the odd coefficients of Psi. The
reference model checks this form against an independent errors-and-erasures decoder.

3.3 Acceptance
--------------

The candidate of a trial is accepted when all of the following hold:

a. deg sigma = L and 2L + E <= 16.
b. Psi has exactly deg Psi distinct roots among the positions 0 to 239. A position j is
   a root when Psi(X_j^-1) = 0.
c. Every root that is not an erased position has a non-zero error value.
d. The distance test U + 2D < 255 holds. Trial 0 is exempt because all of its erasures
   are certain (none in the base revision, f0 in the final one).

U is the sum of (15 - r_k) over the 16 ranked entries. The changed positions are the
roots with a non-zero error value, and D is the sum of their reliabilities. A ranked
position contributes r_k, and a position outside the ranked list contributes 15. Every
symbol outside the ranked list is thus counted as code 15, which adds nothing to U.

With the weight r/15 for each symbol, Forney's condition that the weighted agreements
exceed the weighted disagreements by more than n - d = 223 becomes
U + 2D < 15 x 17 = 255. Forney's uniqueness holds for any weights in [0, 1], so counting
the unranked symbols as fully reliable still lets at most one codeword pass. A test that
summed U over all 240 symbols rejected correctable words at low background reliability,
since an error-free word at code 13 everywhere has U = 480 and passes nothing.

Three cases show the scale of the test. Sixteen erasures at code 0 give U = 240 and
D = 0 and decode at the last trial. Eight errors on symbols of code 15 decode at trial
0, which has no distance test. When all symbols have code 15, a candidate that changes
nine symbols has 2D = 270 and is rejected, which matches the code's radius.

Trials are tested in order and the first accepted candidate is the result. A trial that
fails check (a) is rejected in the sequencer and never reaches the Chien unit. When no
candidate is accepted the codeword fails and leaves with its data unchanged.

3.4 Result
----------

Each changed position j is corrected by adding e_j to the received symbol. The
corrections are kept in ascending order of j. With ``correct_enable`` = 0 the
corrections are still found, written and reported, and only the output leaves the data
unchanged. The status word is defined in the interface document, section 4.

4 Units
=======

The data path is a chain of units on ``clk``. The pass-through and the APB slave are the
only logic on the other two clocks. The units are listed in the next table.

=====================  ========================  ===============================================
unit                   module                    function
=====================  ========================  ===============================================
input                  ``rsdec_input``           framing, ring writes, descriptor, f0 count
syndrome               ``rsdec_syndrome``        S_0 to S_15 at four symbols per cycle
ranker                 ``rsdec_ranker``          ranked list, four inserts per cycle
trial sequencer        ``rsdec_sequencer``       trial schedule, contexts, Gamma, Psi
key-equation array     ``rsdec_kes_array``       25 cells ``rsdec_kes_cell``, one step per cycle
Chien and Forney       ``rsdec_chien``           P positions per cycle, values, checks (b) to (d)
list port              ``rsdec_list_port``       arbiter of the two list memories
output                 ``rsdec_output``          ring reads, correction merge, status, stream out
core registers         ``rsdec_core_regs``       configuration receiver, counters, snapshot
APB slave              ``rsdec_apb``             registers, holding register, handshakes
pass-through           ``rsdec_passthrough``     two 144-bit registers on ``pt_clk``
=====================  ========================  ===============================================

SRAMs, clock gates and synchronizers stand behind wrappers. The memory wrappers
``rsdec_sram_2p_256x32``, ``rsdec_sram_2p_256x16`` and ``rsdec_sram_1p_256x16`` hold the
macros of section 6. ``rsdec_clock_gate`` holds sg13g2_slgcp_1, ``rsdec_sync`` is a
two-flop synchronizer with a parameter ``WIDTH``, and ``rsdec_reset_sync`` is the reset
synchronizer of section 7.2.

Each codeword passes the units in this order. The input writes the beats into a ring
slot while the syndrome unit and the ranker run on the same beats. It then writes the
decode descriptor (ranked list and flags) into the list memory and sends ``desc_done``
after the last descriptor word. The sequencer waits for ``desc_done`` before it reads a
descriptor. When the sequencer is idle, trial 0 starts straight from the input's hold
register instead, in the cycle in which the codeword's context opens, which keeps the
first-trial latency short. The sequencer and the array run the trials and pass each
candidate (Psi, Omega_h, trial index, erasure count) through a two-entry trial queue to
the Chien unit. The Chien unit decides on the codeword, and the output streams it out
and frees the slot with ``slot_release``.

The Chien unit evaluates Psi at P positions per cycle. The roots found in one search
cycle leave the search V per cycle, lowest position first, and the search stalls while
more than V of them are left. Each root gets its error value and its reliability in one
of V parallel value paths. The corrections pass a queue on their way to the list memory,
which takes one write per cycle, and the search also stalls while that queue has no
room. The base revision has V = 2 and a queue of 8 entries. The final revision has V = 4
and 16 entries, because a trial-0 codeword can carry 16 certain erasures in two adjacent
search groups (section 5.2). Both come from the revision package. A trial concludes its codeword when its candidate is
accepted, when it is the codeword's last trial, or when it is a fail entry. The unit
then makes the decision at the end of the search, which a fail entry passes in one
cycle, and sends it to the output at once, with the status word, the slot and the
corrections that fall in beat 0. The corrections of beat 0 come from the first search
cycle and are known long before the decision. The same decision resolves the codeword at
the sequencer. The verdict follows when all corrections and then the status word have
been written to the list memory, and only then is ``verdict_valid`` sent.

The output marks a slot as filled once the Chien unit has taken a trial of its codeword,
which happens only after the slot's last ring word is written. From then on the output
reads the first ring beats of the slot ahead of the decision. When the decision arrives
while the output waits on that slot, beat 0 leaves in the same cycle with the status
word and the corrections of the decision. The corrections of later beats are read from
the list memory only after the verdict, and the last beat waits for the verdict, so that
no write of the codeword is left when the slot is released. A decision that arrives
while the output is still busy with an earlier codeword is not used, and the status word
is then read from the list memory after the verdict. On an idle decoder the output can
therefore pause after beat 0 when later beats carry corrections. An assertion in the RTL
checks that no status or correction word is read from the list memory before its
verdict.

5 Trial schedule, throughput and latency
========================================

5.1 Schedule
------------

The sequencer with the array (K) and the Chien unit (C) work in parallel. K keeps two
saved contexts, one for the oldest codeword not yet resolved and one for the next. The
rules are:

* After handing a trial to the queue, K runs trial 0 of the next codeword if a context
  is free and that codeword's descriptor is complete. Otherwise it starts the next trial
  of the oldest open codeword at once, speculatively. While the next codeword's
  descriptor is loading, a speculative trial waits until that codeword can start its
  trial 0 or its fail entry: trial 0 needs the descriptor's head, and in the final
  revision with certain erasures its whole ranked list.
* The trial queue has two entries. Only an entry of the oldest open codeword is
  presented to C, and the younger codeword never holds both entries.
* C takes trials in codeword order and trial order. An accepted candidate resolves its
  codeword, and the speculative results of that codeword are discarded.
* When a codeword has no trial left (every remaining trial failed check (a),
  ``last_trial`` was reached, f0 > 16 or a framing error), K queues a fail entry that C
  answers with a verdict but no scan, so verdicts stay in codeword order.

5.2 Throughput
--------------

C takes 240/P cycles per trial for the scan and about 6 more for loading, the distance
sum and the verdict, which is 36 cycles at P = 8. The K cycles per trial follow from the
steps of section 3.2 and are listed in the next table.

======================================  ==============================================  ==========
K work                                  cycles                                          total
======================================  ==============================================  ==========
trial 0, base (and final with f0 = 0)   load 2, 16 steps, handoff 2                     20
trial 0, final with f0 >= 1             load 2, 16 steps, Psi up to 8, handoff 2        up to 28
trial t >= 1, base                      restore 1, 2 erasures, 16 - 2t steps,           30 - 3t
                                        Psi 9 - t, handoff 2
all nine trials, base                   20 + (27 + 24 + ... + 6)                        152
======================================  ==============================================  ==========

C is the critical unit because every trial costs it 36 cycles and K at most 28. C waits
for K mainly when a codeword fails trial 0. While C scans the codeword before codeword A
(36 cycles), K runs trial 0 of A (20) and then a speculative trial 1 of the codeword
before (27). At most 20 + 27 - 36 = 11 cycles of that trial remain when it is discarded.
K then runs trial 0 of the next codeword (20) and trial 1 of A (27), and C waits at most
11 + 20 + 27 - 36 = 22 cycles. In the final revision a trial 0 takes up to 28 cycles,
so up to 28 + 27 - 36 = 19 cycles of the discarded trial remain and the wait grows to
19 + 28 + 27 - 36 = 38 cycles. Without speculation C waits for every trial after the
first.

In the final revision C also waits for K at some trial-0 codewords with certain
erasures. Their trial 0 needs the whole ranked list, which is in about 25 cycles after
the load starts, against about 13 for the head that a trial 0 without certain erasures
needs, and the load starts only when the codeword before the oldest is resolved and
frees its context. No speculative trial holds the array in that time (section 5.1).
The workload run measures the cycles in which C waits for a trial while a descriptor is
complete or loading, as a mean per window over its steady windows: 11 in the base
revision (at most 12), and 10, 51 and 20 in the final revision's runs of the mix, of 2
certain erasures with 7 errors, and of 14 certain erasures (at most 24, 65 and 33).

The scan also stalls, as section 5.3 gives. A search cycle with n > V roots costs
ceil(n/V) - 1 more cycles. In the base revision (V = 2) that is 3 for eight roots in one
group of P positions. In the final revision (V = 4) it is 1, and 2 for sixteen roots in
two adjacent groups. The correction queue takes V corrections a cycle and the list
memory one, so a burst of corrections fills it, and the scan waits while it has no room.
Both stalls depend on where the roots lie, so the budget takes them from the workload of
section 11, whose roots are clustered in every trial that reaches the search. The
specification's throughput is one codeword per 60 cycles when at most one codeword in
16 needs all nine trials and the others decode at their first trial, whatever their
errors and certain erasures. The budget of such a window is given in the next table,
with the stalls as measured in the workload run (run r30).

===============================================  ====================================  ===========
case                                             C cycles at P = 8                     of 960
===============================================  ====================================  ===========
codeword decoding at trial 0, no stall           36
codeword needing nine trials, no stall           9 x 36 + 22 = 346
16 codewords, one needing nine trials            15 x 36 + 346 = 886                   92%
the same in the final revision                   15 x 36 + 9 x 36 + 38 = 902           94%
the same without speculation                     15 x 36 + 9 x 36 + 132 = 996          104%
base revision, search measured                   725 + 73 roots + 27 queue = 825       86%
final revision, run of the mix                   732 + 32 roots + 7 queue = 771        80%
final revision, run of 2 certain erasures        726 + 25 roots + 2 queue = 753        78%
and 7 errors
final revision, run of 14 certain erasures       730 + 39 roots + 21 queue = 790       82%
===============================================  ====================================  ===========

The measured rows add the search cycles that advance and the stalls for more than V
roots in a search cycle and for a full correction queue, as a mean over the steady
windows of the workload run: windows 1 to 30 in the base revision, and windows 1 to 14,
17 to 30 and 33 to 46 of the final revision's three runs of 16. The rest of each window
goes to loading, distance sum and verdict of its 24 trials and to cycles in which C
waits for a trial or for input. C waits for input a mean of 66 cycles per window in the
base revision and 123, 101 and 93 in the final revision's three runs. The workload run
measures 60.00 cycles per codeword in every window in both revisions.

C also waits when the sequencer is late with a trial, and the sequencer depends on the
list memories. It reads each descriptor there before the trials of its codeword, and
trial 0 of a codeword with certain erasures needs the whole ranked list. The list port
therefore grants descriptor reads and then descriptor writes before correction and
status writes (section 6.2). The corrections wait in their queue, whereas a descriptor
read that waits delays a trial 0, and a descriptor write that waits holds the next
codeword's last beat. Trial 0 of the oldest codeword is not speculative, so it starts
while a younger descriptor is still loading.

P below 8 misses the target with any schedule of one Chien unit, because 24 trials x
(240/6 + 2) = 1,008 cycles exceed 960 even with an overhead of only 2. The output
streams at four symbols per cycle, the input rate, so it runs a fixed delay behind the
input, and that delay grows by the longest decode seen. A nine-trial codeword without
stalls delays the output by 346 - 36 = 310 cycles, and the following codewords win back
up to 60 - 36 = 24 cycles each. The input stalls only when all 16 ring slots are in use.

5.3 Latency
-----------

The first-trial latency applies to a codeword that arrives at an idle decoder and
decodes at trial 0. It is counted from the edge that accepts the codeword's last beat,
cycle T. The idle sequencer starts trial 0 straight from the input's hold register, the
Chien unit sends its decision to the output as soon as it is made, and the output has
read the first ring beats ahead, so that beat 0 leaves in the cycle in which the
decision arrives. Neither the verdict nor a list memory read lies on this path. Its
stages are listed in the next table.

=============================================  ==================  ============
stage                                          cycles              ends at
=============================================  ==================  ============
input port register                            1
syndrome and ranker final stages               2                   hold register
                                                                   valid, T + 3
array load from the hold register              1
error phase                                    16
check and trial queue entry                    1                   ``trial_valid``,
                                                                   T + 21
Chien unit, load, search and decision          3 + 240/P = 33      decision, T + 54
output register                                1                   first beat
                                                                   valid, T + 55
total without stalls                           25 + 240/P = 55
=============================================  ==================  ============

Two terms can add to this path. They are given in the next table.

=============================================  ==========================================
term                                           cycles
=============================================  ==========================================
search cycle with n > V roots                  ceil(n/V) - 1, which is 3 for n = 8 in the
                                               base revision and 1 in the final one
Psi formation, final with f0 >= 1              deg sigma + 1, at most 8
=============================================  ==========================================

The search also stalls while the correction queue has no room. This takes many
corrections close together, as in a codeword with sixteen certain erasures.

The latency runs measure 58 cycles in the base revision and 64 in the final one, which
leaves 4 and 6 cycles to the specification's bounds (section 11). The base set holds codewords with
eight roots in the last search cycle. The final set adds codewords with sixteen certain
erasures and codewords with the longest Psi formation.

6 Memories
==========

6.1 Ring
--------

The ring holds 16 codeword slots in four data macros and four reliability macros. Word w
(0 to 63) of slot s lives in data macro m = w mod 4 and in reliability macro m, at
address a = {s[3:0], w[5:2]}. Sixteen slots of 64 words fill the 4 x 256 words of each
set of macros. The contents of a slot are given in the next table.

============  ===========================================  =================================
word w        data macro                                   reliability macro
============  ===========================================  =================================
0 to 59       beat b = w, symbol 4b + k in bits [8k+7:8k]  code of symbol 4b + k in [4k+3:4k]
60 to 63      S_(4q+k) in bits [8k+7:8k], q = w - 60       not used
============  ===========================================  =================================

Port A of every ring macro is written by the input and port B is read by the output and
by the sequencer, with the output first. A codeword stream uses each macro one cycle in
four, because consecutive beats go to consecutive macros. The sequencer's four syndrome
reads of a slot (one per macro, at address {s, 15}) therefore fit between the output's
reads, each waiting at most one cycle. When each slot was kept whole in one macro, a
leaving codeword held that macro's port B for 60 cycles. The sequencer's reads for a
codeword in the same macro then waited about 70 cycles per codeword, and the backlog
never drained.

6.2 List memories
-----------------

Two single-port 256x16 macros hold the decode descriptors, corrections and status words.
Slot s uses list macro s[0] at addresses {s[3:1], n[4:0]}, which gives each slot 32
words. The words are listed in the next table.

==========  ==========================================================================
word n      contents
==========  ==========================================================================
0 to 7      ranked positions, word n holds P_(2n) in [7:0] and P_(2n+1) in [15:8]
8 to 11     ranked reliabilities, word 8 + q holds r_(4q+k) in [4k+3:4k]
12          flags, f0 in [4:0] (17 means more than 16), framing error in [5]
13          status word, written at the verdict, layout as ``out_status``
14, 15      not used
16 to 31    corrections, word 16 + i holds position j in [7:0] and value e in [15:8]
==========  ==========================================================================

The corrections are sorted by ascending j. Only the first entries, as many as the status
word's ``corrections`` field gives, are valid. The syndromes of a slot stay in its ring
words 60 to 63, so a queued codeword costs no flop storage.

The list port arbitrates each macro in the fixed order output read, descriptor read,
descriptor write, correction or status write (interface document, section 8.1, and
section 5.2 for the reason). A first-trial codeword needs at most 17 output reads, 17 writes,
13 descriptor reads and 13 descriptor writes, about 60 accesses in 120 macro cycles.

6.3 Wrappers
------------

The SRAM read access is 5.3 ns at the slow corner, so every macro output is registered
next to the macro inside its wrapper, and read data is valid 2 cycles after the request
cycle. The wrappers tie A_DLY and B_DLY to 1, the BIST inputs to 0 and the bit masks to
all ones.

7 Clocks, resets and configuration
==================================

7.1 Clocks
----------

The three clocks are asynchronous to each other. They are given in the next table.

==========  ===============  ====================  ====================================
port        period           frequency             domain
==========  ===============  ====================  ====================================
``clk``     7.142 ns         140 MHz               decoder, ring, list memories
``pt_clk``  6.024 ns         166 MHz               ``rsdec_passthrough``
``pclk``    20 ns            50 MHz                ``rsdec_apb``
==========  ===============  ====================  ====================================

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at
the fast corner. The setup uncertainty is 200 ps and the hold uncertainty 50 ps. Signals
cross between domains only through the crossings of the next table. A multi-bit value
crosses only while it is stable under its handshake.

==================  ==================  =============================================
crossing            direction           method
==================  ==================  =============================================
configuration       ``pclk`` to clk     holding register, 4-phase req/ack
``want_config``     clk to ``pclk``     level, two-flop synchronizer
``core_ready``      clk to ``pclk``     level, two-flop synchronizer
counter snapshot    both                holding register, 4-phase req/ack
==================  ==================  =============================================

7.2 Resets
----------

Each domain has its own reset port (``rst_n``, ``pt_rst_n``, ``presetn``). A reset is
asserted asynchronously and released through ``rsdec_reset_sync``, a two-stage
synchronizer. With ``test_mode`` = 1 the synchronizer is bypassed, so the reset ports
control the flops directly during scan shift. A reset of one domain clears that domain
only, as the next table shows. What is seen at the ports is specified in the interface
document, section 7.

==============  ======================================  ======================================
reset alone     cleared                                 kept
==============  ======================================  ======================================
``rst_n``       every codeword inside, the counters,    CONTROL, the configuration holding
                the configuration in the core           register, the snapshot holding register
``pt_rst_n``    both pass-through registers             everything else
``presetn``     APB registers and handshake flops       the configuration holding register, the
                                                        core with its traffic and counters
==============  ======================================  ======================================

After ``rst_n`` the core requests the configuration again (section 7.3). After
``presetn`` the reset value of CONTROL is sent to the core.

7.3 Configuration transfer
--------------------------

CONTROL is written in the ``pclk`` domain and crosses to the core by a 4-phase handshake
(req and ack, each through a two-flop synchronizer). The value in flight sits in an
APB-side holding register. The holding register is loaded only while req and the
synchronized ack are both low, and only from the third ``pclk`` cycle after ``presetn``
has been released, so that the ack synchronizer shows the core's real ack level again.
``presetn`` does not clear the holding register. A ``presetn`` during a transfer can
therefore never hand a mixed value to a core that is still sampling it.

The core takes the value into a pending register when it sees req and then raises ack.
It applies the pending value to all units at once, when the output is between
codewords. The sequencer takes ``last_trial`` and ``check_reserve`` (release 1.1) when a
codeword's decoding opens, and the output takes ``correct_enable`` at a codeword's first
beat. The outcome at the ports is specified in the interface document, section 8.3.

After ``rst_n`` the core raises ``want_config`` and keeps ``in_ready`` low until a
transfer has completed. The APB side answers ``want_config`` with a transfer of its
current CONTROL. After ``presetn`` alone CONTROL returns to its reset value and a
transfer of that value starts.

7.4 Counter snapshot
--------------------

The four counters (DECODED, FAILED, SYMBOLS, FRAMING) live in the core. They count a
codeword when its first beat leaves, and FRAMING also counts runs of discarded input
beats (interface document, section 6). An APB read of a counter register raises the
snapshot request. The core copies all four counters at one edge into a snapshot holding
register and then raises ack, and the APB side returns the requested counter from it.
``rst_n`` does not clear the snapshot holding register, so a core reset cannot change it
while the APB side reads it. A read that finds the synchronized ``core_ready`` low
raises no request.

8 Modes, scan and clock gating
==============================

The block has two modes. In ``func`` the clocks run as in section 7.1 with ``scan_en``
and ``test_mode`` at 0. In ``shift`` all three clocks run at 40 ns (25 MHz) with
``scan_en`` and ``test_mode`` at 1.

Every flop is a scan flop (sg13g2_sdfrbpq_1). The RTL carries the ports ``scan_en``,
``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` and ties ``scan_out`` to 0. The
flow stitches eight chains, each within one clock domain. Chains 0 to 5 are on ``clk``,
chain 6 on ``pt_clk`` and chain 7 on ``pclk``.

Every clock gate is ``rsdec_clock_gate`` around sg13g2_slgcp_1 with its SCE pin on
``scan_en``. The gated groups are the array registers, the saved contexts, the Chien
lanes, the syndrome accumulators, the ranker and the APB registers.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle twice as wide as it is tall. Utilization is the standard-cell
area of the synthesized base netlist, scan flops included, over the area of the
placement rows. The rows cover the core less the macros and their halos. Utilization is
50% for the base netlist, and the final netlist is placed in the same rows. The outline
is fixed at RTL freeze.

The macros and the area they block are given in the next table. Halos are 40 um, and 20
um on pin edges. A halo beyond the core edge blocks nothing.

=========================  =================  =====  ===========  ===============================
macro                      size (um)          count  area (um^2)  blocked with halos (um^2)
=========================  =================  =====  ===========  ===============================
data, 2P 256x32            702.83 x 136.97    4      385,067      4 x 782.83 x 156.97 = 491,523
reliability, 2P 256x16     419.95 x 136.97    4      230,082      4 x 499.95 x 196.97 = 393,901
list, 1P 256x16            236.8 x 118.78     2      56,254       316.8 x 178.78 + 316.8 x 138.78
                                                                  = 100,603
total                                         10     671,403      986,027
=========================  =================  =====  ===========  ===============================

The data macros and the lower list macro stand against a core edge, so only three sides
carry a halo. With a cell area A, the rows need A / 0.5, and the core is
A / 0.5 + 986,000 um^2. Its height is the square root of half that area, and its width
twice the height.

The first estimate of A is about 570,000 um^2. The 3,640 scan flops take 3,640 x 63.5
um^2 = 231,000 um^2 of it, and the other 25,360 cells average about 13.4 um^2. This
gives a core of about 2.13 mm^2, or about 2,060 x 1,030 um.

The outline was frozen with the RTL in run r03. The base netlist then covers 758,807
um^2 with scan flops, which is 50.0% of 1,517,900 um^2 of placement rows, and the final
netlist 762,398 um^2 (50.2%). The frozen sizes are given in the next table.

=====  ======================  =================
item   size (um)               area (mm^2)
=====  ======================  =================
die    2,274.66 x 1,137.33     2.587
core   2,254.56 x 1,115.10     2.514
=====  ======================  =================

The RTL is frozen with it. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded in runs/.

The outline must also pass three checks, listed here with their values at the first
estimate:

* The north row uses 2 x (120 + 702.83) = 1,646 um of the width. The north gap between
  data 0 and data 1 keeps about 416 um of edge for the 54 codeword input pins.
* The south gap has the same width. It holds the list pair with its halos (316.8 um) and
  the 165 south pins, which leaves about 100 um, or 0.6 um per pin. The south pins
  therefore alternate between Metal2 and Metal4, each at two tracks (0.96 um), and the
  width must stay above 1,646 + 317 + 165 x 0.48 = 2,042 um.
* The centre band is the height less the two macro rows with their pin-edge halos,
  1,030 - 2 x 156.97 = 716 um. It holds the reliability pairs, which take
  2 x 136.97 + 120 + 80 = 474 um with their halos. Between the pairs the band is about
  900 um wide, or 644,000 um^2. The array fence (section 9.3) and the sequencer and
  Chien unit (about 190,000 um^2 of cells at 50%) need about 627,000 um^2 there, so this
  is the tightest region and the first to be checked at placement.

9.2 Macro placement
-------------------

The macros lie along the core edges with their pin edges facing the logic. All signal
pins of a macro are on one long edge, Metal1 to Metal4 are blocked over it, and only
Metal5 crosses it. The placement is given in the next table.

==================  ===================================================  ======================
macros              place                                                orientation
==================  ===================================================  ======================
data 0, 1           north-west and north-east, against the north edge    R0, pins facing south
data 2, 3           south-west and south-east, against the south edge    MX, pins facing north
reliability 0, 1    west centre, a pin-facing pair around a 120 um       R0 above MX
                    channel
reliability 2, 3    east centre, the same                                R0 above MX
lists 0, 1          south gap east of the output pins, a pin-facing      R0 above MX
                    pair, the lower one against the south edge
==================  ===================================================  ======================

The macros are set in 120 um from the west and east core edges. After the 40 um halo
this leaves columns of 80 um of rows for the pass-through registers. Each column takes
its 144 register flops (about 9,100 um^2) in about 230 um of height at 50% density. Each
pin-facing channel of 120 um holds two 20 um halos and 80 um of rows for the registers
that capture the macro outputs. These are the rows that keep the SRAM output nets short
enough for the macro's 64 fF load limit.

9.3 Logic placement
-------------------

The key-equation array is fenced in the middle of the centre band at no more than 65%
density. Its first estimate is about 160,000 um^2 of cells, which gives a fence of about
247,000 um^2, near 500 x 500 um. Cell 0 sits in the middle of the fence, and the other
cells form a 5 x 5 spiral of regions around it, so that the broadcast runs outwards from
cell 0 and its longest path is about half the fence's diagonal. The array step is
estimated at about 4.4 ns of 7.142 ns before placement. The sequencer and the Chien unit
lie beside the fence, the input logic in the north gap and the output logic in the south
gap.

The pass-through bus enters on the west edge at the latitude of the north macro row. Its
first register is in the west column, the bus crosses data 0, the north gap and data 1
on Metal5, and its second register is in the east column. Between the columns buffers
can only be placed in the north gap, so the longest unbuffered stretch is one data macro
with its halos, about 783 um. This route keeps the bus out of the centre band, where the
array's links use Metal2 to Metal5.

9.4 Power grid
--------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails along the rows, horizontal
Metal5 straps and vertical TopMetal1 straps. The TopMetal1 straps carry the block's
supply pins VDD and VSS. TopMetal2 is left to the chip.

The macros' supply pins are vertical Metal4 shapes, and the Metal5 straps cross the
macros to reach them. The VDD pins cover the 47 um next to the pin edge (39 um for the
list macros), VDDARRAY covers the rest of the height from 53 um (45 um), and VSS covers
the whole height. Over every macro at least one VDD strap therefore runs within the
pin-edge strip, and one further strap on VDD crosses the VDDARRAY strip. VDDARRAY is
connected to VDD.

The specification's limit on static IR drop is 3% of the supply on each rail, VDD drop
and VSS rise alike, from the block's supply pins. It is checked at sign-off with the
activity of the workload run.

10 Size
=======

The estimate per unit for P = 8 is given below. Each step of 2 in P moves about 1,300
cells.

================================================  ======  =======
unit                                              cells   flops
================================================  ======  =======
key-equation array (25 cells)                     9,500   660
trial sequencer and locator unit                  3,500   700
Chien and Forney                                  6,500   400
syndrome                                          1,500   260
ranker                                            2,500   300
input, output, list port                          2,500   600
APB, core registers and crossings                 1,000   350
pass-through                                      600     288
clock gates, synchronizers, distance test         1,400   80
total, base                                       29,000  3,640
final revision additions                          2,500
total, final                                      31,500
================================================  ======  =======

The final revision adds the f0 count, trial 0 with an erasure phase and its Psi
formation, and the odd last trial. P is set after the first synthesis to the value of 8,
10 or 12 whose cell count is nearest 29,000. A value below 8 misses the throughput
target (section 5.2).

The first synthesis (run r01) gave 38,669 cells, so P is 8, the smallest value that
meets the throughput target. The RTL of run r30 gives 42,767 cells with 5,899 registers
in the base revision and 46,972 cells with 6,246 registers in the final one. The
final revision adds 9.8%, near the 8% estimated, but not where the estimate put it. Its
trial schedule and certain-erasure count were designed into the base RTL, and only the
revision package switches them. What it adds is the Chien unit's four value paths and
correction queue of 16 entries (section 4). The sequencer is the largest excess over the
estimate, with its two saved contexts, two erasure locators and the payload of the trial
queue.

11 Figures
==========

The testbench prints three figures as ``FIGURE`` lines. They are listed in the next
table.

========================  ===========================================================  ====================
FIGURE                    measurement                                                  bound
========================  ===========================================================  ====================
``cycles_per_codeword``   printed by the workload run alone, the cycles from the        at most 60
                          first accepted ``in_sop`` to the last accepted ``in_eop``,
                          both included, divided by the number of codewords, with
                          ``in_valid`` and ``out_ready`` always high, over the
                          workload set's 512 codewords (32 windows of 16) in the
                          base revision and 768 (48 windows) in the final one
``first_trial_latency``   printed by the latency run, the largest number of cycles     base 32 + 240/P,
                          from the edge that accepts a codeword's last beat to the     final 40 + 240/P
                          first edge with its ``out_sop`` beat valid, for codewords
                          sent to an idle decoder that decode at trial 0
``roots_per_cycle``       P, read from the ID register                                 6 to 12
========================  ===========================================================  ====================

The workload applies the throughput condition (interface document, section 3.2), in
which one codeword in 16 needs all trials and the others decode at their first trial,
whatever their errors and certain erasures. The function ``set_workload`` in
``model/gen_vectors.py`` builds 512 codewords in 32 windows of 16 in the base revision,
and 768 in 48 windows in the final one, as three runs of 16 windows, since a decoder
slower than the input shows only once its 16 ring slots are full. The last codeword of
every window needs all nine trials. Its 16 least reliable symbols lie in two adjacent
search groups (positions 8g to 8g + 15, code 14 against 15 elsewhere), and the first
nine of them are wrong, so that every trial after the first reaches the search. The
other 15 decode at trial 0 with their roots clustered. In the base revision each has 8
errors in one group of eight positions (8g to 8g + 7). In the final revision's first
run about half of them carry instead 16 wrong symbols of code 0 (certain erasures) in
two adjacent groups. In its second run each has 2 wrong symbols of code 0 followed by 7
errors, and in its third 14 wrong symbols of code 0, all from position 8g in two
adjacent groups. These kinds stall the search most or keep trial 0 waiting longest for
the ranked list; the condition allows other mixes, and none of them is shown to be
harder. Runs with 1 to 15 certain erasures drawn for each codeword, outside the tree,
measured 60.00 as well (run r30). The workload also gives the activity for the power and IR-drop analysis.
Utilization, pin sides, macro orientation, scan chains, the pass-through latency and the
pin identity of the two revisions are measured by the project's own scripts.

12 Final revision
=================

12.1 Function
-------------

The final revision ``rsdec_final`` decodes the tape format in which reliability code 0
marks a symbol from a failed C1 row. Such a symbol is a certain erasure. The revision is
built from the same RTL tree with ``rtl/rsdec_rev_final_pkg.sv``, which sets ``FINAL``
to 1. It keeps the ports, the registers, the outline, the pins and the macro placement
of the base revision.

The input counts the symbols with code 0 in each codeword as f0 and stops counting at
17. Zero codes in the beats that the input fills after a framing error are not counted.
The ranker sorts the certain erasures to the head of the ranked list, as it does in
both revisions.

Trial 0 erases the f0 certain erasures. Its erasure phase (section 3.2) builds their
locator Gamma, of degree up to 16, before the error phase starts. Each certain erasure
costs one array step, and the locator unit updates Gamma with the same broadcast
locator. The error phase then runs the remaining 16 - f0 steps. The state at the end of
the erasure phase is saved, so every later trial restores it and adds only its own
positions above the certain erasures. Trial t erases min(f0 + 2t, 16) positions. With
odd f0 the last trial adds one position, so that the schedule still ends at 16
erasures, and a codeword has 1 + ceil((16 - f0) / 2) trials (section 3.1). Trial 0 has
no distance test, because all of its erasures are certain (section 3.3). A codeword
with more than 16 certain erasures gets a fail entry without any trial and leaves
unchanged.

The status word has the same layout in both revisions (interface document, section 4).
In the final revision the erasures field of a decoded codeword is min(f0 + 2t, 16) for
the accepted trial t. A codeword that is not decoded reports f0 there, or 17 for more
than 16. Software tells the revisions apart by bit 8 of the ID register.

A first-trial codeword with f0 >= 1 spends up to 8 more cycles on Psi formation in trial
0 (section 5.3), so the latency bound grows by 8 cycles to 40 + 240/P, which is 70
cycles at P = 8. The latency run measures 64 cycles (run r30). Four value paths and a
correction queue of 16 entries keep the stalls of 16 certain erasures in two adjacent
search groups short, and the workload run measures 60.00 cycles per codeword in every
window (section 5.2).

12.2 Size
---------

The specification estimated that the final revision adds about 8% of logic, to roughly
31,500 cells and 54% utilization in the same outline. The measured figures of both
revisions are compared in the next table. Synthesis, floorplan and placement are those
of the flow of runs r29 (base) and r30 (final), from their synthesis, floorplan and
placement logs, and the routed figures are their sign-off's. Cell counts include the ten macros, and areas leave out
their 671,403 um^2. Utilization is the standard-cell area over the 1,517,900 um^2 of
placement rows, as in section 9.1.

=====================================  ===============  ===============  ================
figure                                 ``rsdec``        ``rsdec_final``  change
=====================================  ===============  ===============  ================
synthesized cells                      42,767           46,972           +4,205 (+9.8%)
registers                              5,899            6,246            +347 (+5.9%)
standard-cell area, synthesized        673,221 um^2     727,887 um^2     +54,666 (+8.1%)
cell area with scan flops, floorplan   759,063 um^2     818,801 um^2     +59,738 (+7.9%)
utilization at floorplan               50.0%            53.9%            +3.9 points
placed cell area                       807,764 um^2     867,100 um^2     +59,336 (+7.3%)
placed utilization                     53.2%            57.1%            +3.9 points
routed cell area                       834,002 um^2     899,505 um^2     +65,503 (+7.9%)
routed utilization                     54.9%            59.3%            +4.4 points
=====================================  ===============  ===============  ================

The final netlist therefore adds 8.1% of standard-cell area where 8% was estimated, and
it fills 53.9% of the rows by the specification's measure, as estimated. Placement adds
timing repair and port buffers to each revision, and clock trees, hold repair and
routing add the rest. Decap cells are counted apart.

The estimate counted the f0 count, trial 0 with an erasure phase and its Psi formation,
and the odd last trial as new logic (section 10). The base RTL already holds all of
these except the f0 count, because its trials 1 to 8 need them. Every base trial after
trial 0 runs an erasure phase with Gamma in the locator unit and forms Psi, and the
erasure count saturates at 16 in both revisions. Trial 0 takes its erasure count from a
multiplexer that the base ties to 0 and the final revision feeds with f0. The descriptor
word and the status field that carry f0 are the same in both. The bit ``FINAL``
therefore switches on only the input's code-0 counter with its hold register, the f0
field of the two saved contexts and the comparisons against 16, and the revision
package sets the Chien unit's value paths and correction queue (section 4). The
register names of the two synthesized netlists differ by exactly 347 flops, all in the
final one: 23 for f0, 13 in the input (``g_certain.f0_count``,
``g_certain.write_zero_codes``, ``hold_f0``) and 5 in each saved context
(``u_context.f0``), and 324 in ``u_chien``, of which 200 are the eight more queue entries
and 120 the root and value registers of the two more paths.

12.3 Verification
-----------------

The testbench reads bit 8 of the ID register and then runs the ``final_`` vector sets
of ``tests/cases/`` on the final level. Their expected outputs come from the reference
model, which decodes with the same f0 rules. Sign-off of the final level holds the
latency figure to 40 + 240/P (``signoff/rsdec_final.limits.toml``). The final-revision
cases are tabulated, with the set and codeword that covers each, in
``tests/cases/final_coverage.txt``, which is generated from the model.

13 Check reserve (release 1.1)
==============================

13.1 Function
-------------

Release 1.0 accepts a candidate that uses every check symbol (2L + E = 16). Such a
candidate has no check left over, so a 16-erasure trial can pass the distance test on
another codeword, and in the final revision 16 certain erasures with one more wrong
symbol are decoded to another codeword and reported as decoded. Release 1.1 lets the
system trade decoding reach for fewer miscorrections with the CONTROL field
``check_reserve`` R in bits [11:8], reset 0. A candidate is accepted only when, beyond
the checks of section 3.3, 2L + E <= 16 - R.

Since 2L + E = 16 - k for the array's final k, the rule is k >= R, which belongs to check
(a). A trial that fails it is rejected in the sequencer and never costs the Chien unit a
scan. With R = 0 the decoder is release 1.0. With R >= 1 no 16-erasure trial is
accepted, so the base revision never accepts trial 8, and a final-revision codeword with
f0 > 16 - R is not decoded (status as for any codeword that is not decoded, erasures
field f0). When E is even, 2L + E is even, so an odd R acts as the next even value. The
base revision always has even E.

R takes effect as ``last_trial`` does. The APB side stores it, the configuration
transfer carries it, the core applies it at a codeword boundary, and each codeword takes
the value in force when its context opens and keeps it through all of its trials.
Release 1.0 ignored writes to CONTROL[11:8]. Release 1.1 stores them, so a driver that
writes ones there sets a reserve (interface document, section 6.4).

13.2 Logic
----------

The reserve is folded into the flag that the sequencer already registers from k after
every array step. "k after the step is negative" becomes "k after the step is below the
context's R". The state machine, the trial queue, the locator unit and their clock gates
keep their cones, because they read only that flag. The ECO adds the registers of the
next table.

=================================  ======  =====  ==============================================
register                           clock   flops  contents
=================================  ======  =====  ==============================================
``u_apb.wdata_reserve_q``          pclk    4      write data bits [11:8], port register
``u_apb.control_reserve``          pclk    4      CONTROL[11:8]
``u_apb.config_hold[8:5]``         pclk    4      R in the configuration holding register
``u_core_regs.pending_value``      clk     4      R received, bits [8:5]
``u_core_regs.check_reserve``      clk     4      R applied at a codeword boundary
``u_sequencer.ctx_reserve``        clk     8      R of each of the two saved contexts
=================================  ======  =====  ==============================================

These are 12 flops on ``pclk`` and 16 on ``clk``, as the estimate of the specification
gives. Five registers of release 1.0 change their next state: the check flag
``u_sequencer.check_negative`` and the read data bits ``u_apb.apb_rdata[11:8]``, which now
return R when CONTROL is read. The read-back bits were left out of the specification's
list of changed registers. Every other register keeps its next-state function, which
sign-off's equivalence check proves against the synthesized patched copy.

13.3 ECO
--------

Release 1.0's RTL, bench, model, constraints and flow stay unchanged, and make still
rebuilds both of its layouts. The change is a set of patches (``eco/rtl.patch``,
``eco/model.patch``, ``eco/tb.patch``) that ``make eco-src`` applies to a copy under the
build folder. Each ECO level synthesizes the copy with the flow's own script, and
``flow/eco_reserve.tcl`` then edits release 1.0's routed database of the same revision:

1. ``scripts/eco_cone.py`` walks back from the data pins of the new and changed
   registers through the patched netlist until it meets a register of release 1.0, a
   port or a macro pin, and lists the gates on the way. Registers match by name. Gate and
   net names do not, so the gates are copied, not looked up.
2. The copied gates and the new registers are created as scan flops, and the changed
   registers are moved onto their new next-state nets. The gates that no longer drive a
   load are removed, back along their inputs.
3. Every cell of the start layout is locked. The new cells start at the mean place of
   the cells they connect to and are then legalized, with fill giving way.
4. A new register takes its clock, reset and scan enable from the nets of a register of
   release 1.0 on the same clock and reset. Where such a net already holds eight loads,
   the cells' fanout limit, its buffer or inverter is cloned beside the new register
   onto the net ahead of it.
5. The new registers of each unit are spliced into the nearest link between two
   registers of a chain of their own clock, so no chain gains or loses an end.
6. The touched nets are routed again, timing is repaired on extracted wires with the
   flow's margins, and the gaps are filled.

Sign-off holds each ECO level to the routed DEF of its release 1.0 level with
``[frozen]``, keeping pins, pin order, outline and placement. The gates removed in step
2 are listed under ``except``. The size of the ECO is bounded by goals, which are derived
from the patch and from a trial run of the ECO on commit 4c89e47, as follows.

==================  =====  ================================================================
figure              bound  derivation
==================  =====  ================================================================
``cells_added``     450    copied gates and registers, 264 at most, clones 21 at most, and
                           room for 1.5 times the trial's largest repair (95 cells)
``cells_removed``   25     the gates that read only the changed registers' old cones,
                           19 and 17, with room for a different synthesis of those cones
``cells_moved``     0      every cell of release 1.0 is locked
``nets_rerouted``   1,100  1.5 times the trial's largest count (705), since the router
                           also moves neighbouring nets and clock branches
==================  =====  ================================================================

13.4 Size
---------

The ECO adds the cells of the next table to each level, as run r08 measured them
(``runs/r08_eco_reserve.rst``). The edit itself, copied gates and registers, is 245
and 264 cells, where 150 to 250 were estimated. Clones of clock, reset and scan enable
buffers keep every net within the cells' fanout limit of eight. The repair pads hold
paths under the flow's margin of 0.05 ns, most of them scan paths of release 1.0 in
the base level.

==================================  ==============  ====================
cells                               ``rsdec_eco1``  ``rsdec_final_eco1``
==================================  ==============  ====================
copied gates                        217             236
new registers                       28              28
clock, reset, scan enable clones    13              6
repair buffers                      95              28
removed gates                       19              17
==================================  ==============  ====================

13.5 Verification
-----------------

The bench of the ECO levels is the patched copy of the bench. With R = 0 every run of
release 1.0 passes on it, except that the register-map run (``test=apb``) expects the
CONTROL mask 0x0000_0FF1 and the read value 0x0000_0A50 (review row E1). The run
``test=reserve`` compares every codeword at R = 0, 1, 2, 8 and 15 with the model's
output for that R. Its sets hold candidates at the largest reachable 2L + E not above
16 - R and at the next reachable value above it, odd and even R against even and odd E,
base trial 8 under R = 1, and final f0 = 16 - R and 17 - R, as
``eco/cases/reserve_coverage.txt`` lists. The run also changes R in mid-traffic and
during a nine-trial decode, pulses ``rst_n`` alone and ``presetn`` alone with R = 8
programmed, with an access in the first cycle after each, writes CONTROL twice in a
row, and checks the idle first-trial latency of the interface document (section 3.5)
exactly. A workload at R = 2 runs on a set of its own, because at R = 2 trial 0 no longer
takes the stock set's 8 errors in a group or 16 certain erasures, which breaks the
workload's load condition. Its light codewords carry 7 errors in one group or 14
certain erasures in two adjacent groups, and its nine-trial codewords are the stock
set's. It gives 60.00 cycles per codeword in both revisions, as the stock set does at
R = 0 (section 5.2), and the first-trial latency stays 58 and 64 cycles.

The reserve sets are generated from the patched model (``make eco-vectors``), which
reproduces ``tests/cases`` of release 1.0 unchanged when run without the reserve.

13.6 Equivalence reference
--------------------------

Sign-off's equivalence check compares the routed ECO netlist with the synthesized
netlist that the configuration names. A new flat synthesis of the patched copy builds the
Chien unit, which the patch does not touch, in another shape than release 1.0's, and the
ECO keeps release 1.0's gates. Against that synthesis, seven ``u_chien`` registers of the
final revision stayed undecided at the check's conflict limit (releases 1.1 to 1.3). So
both ECO levels take the reference that ECO 2 takes (section 15.5), built by ``make
eco-reference`` with ``scripts/eco_reference.py``:

1. Release 1.0's synthesized netlist of the same revision is the start, so every unit
   that the patch does not touch keeps its synthesized gates.
2. The 28 new registers of section 13.2 are taken from the level's synthesis of the
   patched copy under their own names, with the fan-in cones of their data inputs. Their
   clock and reset pins join the nets of a release 1.0 register on the same clock and
   reset, as step 4 of section 13.3 does in the layout, so no clock or reset gate is
   copied.
3. The five changed registers of section 13.2 are moved onto the copied cones of their
   new next state, and the gates that then drive no load are removed.

Every copied cone ends in the APB, core register or sequencer unit or in the top level's
glue, the four files that ``eco/rtl.patch`` changes. The reference of ``rsdec_eco1`` has
245 copied cells and 18 removed, and that of ``rsdec_final_eco1`` 264 and 17, the same
cells that the layout edit copies. ``make eco-registers`` compares next-state functions
register by register: release 1.0's netlist and the level's synthesis differ in exactly
the five changed registers, apart from the 28 new ones; release 1.0's netlist and the
reference differ likewise, with every other cell kept; the reference and the level's
synthesis differ nowhere. ``make eco-reference-negative`` shows the first failing when a
new register is left off the list and the second when a changed one is. The team's
equivalence checker proves the reference (``make eco-reference-equiv``) and the routed
ECO netlist (``make eco-equiv``) equal to the patched RTL, and sign-off's rtl check
compares the reference with it as well.

14 Speed grade 160 MHz (release 1.2)
====================================

14.1 Purpose
------------

The grade runs the core clock ``clk`` at 160 MHz (6.25 ns), so the block takes a codeword
every 375 ns in place of 429 ns. The function is that of release 1.1, check reserve
included, and every cycle count, the pass-through and APB clocks, the port budgets in
ns, the outline, the pins and their order stay, so the chip can take the grade into the
slot of the 140 MHz block with the same software. Both revisions are built, as levels
``rsdec_160`` and ``rsdec_final_160``. Their RTL is the patched copy of release 1.1 that
the ECO levels synthesize, implemented from synthesis to GDS at 6.25 ns. The macro
placement of release 1.0 is kept, because no report gave a reason to move a macro.

14.2 Memory reads
-----------------

A read of a data macro is the tightest path of the grade. Its budget at the slow corner
is given in the next table, from the kit's Liberty for RM_IHPSG13_2P_256x32_c2_bm_bist
and sg13g2_sdfrbpq_1.

======================================  ============  ===========================
item                                    ns            note
======================================  ============  ===========================
B_DOUT clock-to-output                  5.30 to 5.35  one flop's load
the same with the 5% late derate        5.57 to 5.61
capture flop setup                      0.31          at the read data's slew
wire                                    0.05 to 0.10  flop in the pin channel
setup uncertainty                       0.20
read path                               6.13 to 6.26  against 6.25
======================================  ============  ===========================

At most 0.1 ns is left for the skew between the macro's clock pin and its capture
registers, less than the derate on any diverging clock path, so a balanced tree fails
the 128 data ring capture registers. The read is therefore closed with planned skew.
Each data macro's 32 capture registers are clocked 0.15 to 0.25 ns after the macro's
read clock pin B_CLK, from four leaf buffers of their own behind one skew buffer. The
skew buffer taps the tree one level above the net of B_CLK, and its size (sg13g2_buf_1 to
sg13g2_buf_16) is the one whose slow-corner skew on estimated wires lies nearest
0.20 ns. The paths out of those registers, into the ring read multiplexer, the output
unit and the sequencer, start that much later. Hold into them at the fast corner, the
scan path from the previous flop of the chain included, is repaired with the skew in
place. The reliability and list macros keep about 0.29 and 0.38 ns and stay on the
balanced tree.

Two placement steps make the budget's wire figure hold. Synthesis puts buffers and
inverter pairs on most read data nets (173 cells in the base grade of run r14), which are taken
out, and every memory capture register is set in the channel at its macro's pin edge
before the scan chains are stitched and held there through the incremental placement.
Left to the placer, they spread up to 390 um from their macros (run r10).

14.3 Port budgets
-----------------

The port budgets keep their values in ns. They count from the mean clock arrival at the
registers, so a port path gains or loses only by the latency of its register against the
mean. The room left inside the block at 6.25 ns is given in the next table.

==========================  ==========  ===================  ===============================
ports                       budget      left inside          at the register
==========================  ==========  ===================  ===============================
``in_*`` to registers       2.9 ns      3.15 ns              setup of the first register
``out_*`` from registers    3.6 ns      2.45 ns              clock-to-output and buffer
``out_ready`` to registers  3.6 ns      2.45 ns              fan-out to the output unit
``scan_out`` in ``func``    3.6 ns      2.45 ns              last flop of each chain
==========================  ==========  ===================  ===============================

Under pin timing the output registers would need a derated insertion delay near 1.6 ns
with the clock pin in the north gap. With budgets from the mean arrival, a separate
short branch would only move the output registers early against the mean, which the
clocks check of sign-off bounds at 0.3 ns and which costs the ``out_ready`` paths into
the same registers as much. The balanced tree is kept for them. In run r14 the output
registers lie 0.029 ns before the mean, at 1.535 to 1.592 ns of derated insertion, and the
worst slack of each group at the slow corner is given in the next table.

==========================  ==============  ===================
ports                       ``rsdec_160``   ``rsdec_final_160``
==========================  ==============  ===================
``in_*`` to registers       +0.881 ns       +0.746 ns
``out_*`` from registers    +1.153 ns       +1.050 ns
``out_ready`` to registers  +0.446 ns       +0.427 ns
``scan_out`` in ``func``    +1.132 ns       +1.001 ns
==========================  ==============  ===================

14.4 Clock tree
---------------

The tree of ``clk`` is built as in release 1.0, with clusters of 8 sinks, buffers from
sg13g2_buf_4 to sg13g2_buf_16 and a skew bound of 0.20 ns for the builder, and the
planned skew is added after it, ahead of timing repair. The insertion delay and skew of
each group of sinks are given by ``make clock-report``, and the offset of each memory's
capture registers against its clock pins by the same report's macro table. On sign-off's
parasitics of run r14 the mean insertion delay is 1.508 ns (base) and 1.535 ns (final) at
the slow corner, sign-off's clock skew 0.279 and 0.292 ns, and the data ring capture
registers lie 0.195 to 0.241 ns after their macro's B_CLK in the base grade.

14.5 Flow
---------

The grade shares release 1.0's floorplan script, routing and final stages, and runs
placement and tree stages of its own in ``flow/grade``, with its settings in
``flow/grade/settings.tcl``. Its constraints are copies of the 140 MHz files with
``clk`` at 6.25 ns and the crossing bounds inside the core at one core period. The
reset ports keep the 7.142 ns bound of release 1.0, since it is a port budget. The
grade's own steps are listed in the next table with their reasons.

=========================================  ============================================
step                                       reason
=========================================  ============================================
synthesis at 6.25 ns                       the released netlist was mapped for 7.142 ns
read data buffers taken out, capture       the read path has 0.05 to 0.1 ns for wire
registers set at the macro pins
a tie cell for each constant load          placement had buffered tie nets into trees,
                                           whose slew sign-off reads
port buffers kept (dont_touch)             repair at 6.25 ns took three input buffers
                                           out of the final grade
placement repair with 20% slew margin      the scan enable tree is repaired only there
planned skew at the data macros            section 14.2
=========================================  ============================================

No RTL was changed for the grade.

14.6 Verification
-----------------

The grade levels run the bench, model and vectors of the ECO levels of the same revision
unchanged, with the workload at R = 0 and R = 2. The design file gives ``clk`` a period
of 6.25 ns, which sign-off passes to every run of the bench, so the workload's activity,
power and IR drop are those of 160 MHz. Equivalence is checked by sign-off between the
routed netlist and the synthesized one and between the routed netlist and the patched
RTL.

15 Spare cells and metal ECO 2 (release 1.3)
============================================

15.1 Purpose
------------

Release 1.3 is the tape-out version of the 160 MHz grade. Its layouts carry spare cells in
the base layers, so that a later change can be made in metal and via layers alone, and
the release shows one such change, ECO 2, on both revisions. The levels are given in the
next table.

==========================  =========================================================
level                       content
==========================  =========================================================
``rsdec_160_spares``        base grade with spare modules, from synthesis to GDS
``rsdec_final_160_spares``  final grade with spare modules, from synthesis to GDS
``rsdec_160_eco2``          ECO 2 in metal on the routed ``rsdec_160_spares``
``rsdec_final_160_eco2``    ECO 2 in metal on the routed ``rsdec_final_160_spares``
==========================  =========================================================

The spares levels use the grade's design files, RTL, constraints and flow, with a spare
step that their own settings switch on (``flow/spares``). The six released levels keep
their sources, scripts and settings, and rebuild their netlists and routed DEF files
byte for byte.

15.2 Spare module
-----------------

Each module holds the cells of the next table. The gates cover the usual small fixes
(an inversion, a gated enable, an extra term, a select), the buffer repairs slew or hold
on a rerouted net, the flop gives a new register of the core clock, and the diodes
repair an antenna that a new long wire breaks, which a metal change could not do
otherwise.

=======================  ========================  =====  ============================
cell                     kind                      count  inputs tied to
=======================  ========================  =====  ============================
inverter                 sg13g2_inv_1              2      low
NAND2                    sg13g2_nand2_1            2      high
NOR2                     sg13g2_nor2_1             2      low
AND2                     sg13g2_and2_1             1      high
OR2                      sg13g2_or2_1              1      low
MUX2                     sg13g2_mux2_1             1      low
XOR2                     sg13g2_xor2_1             1      low
buffer                   sg13g2_buf_4              1      high
scan flop with reset     sg13g2_sdfrbpq_1          1      D, SCD, SCE low, RESET_B high
antenna diode            sg13g2_antennanp          2      none
tie high                 sg13g2_tiehi              1
tie low                  sg13g2_tielo              2
=======================  ========================  =====  ============================

A module holds 24 tied inputs. The kit's Liberty limits a tie cell to 8 loads, and
sign-off applies that limit to constant nets, so each module has three tie cells of its
own with 8 loads each. A module is 17 cells and 201 um2. The cells are named
``spare_NNN_kind`` (for example ``spare_017_nand2_1``), and their tie nets
``spare_NNN_tie_*_net``. Gate outputs are left open.

15.3 Module map
---------------

The grid pitch comes from the reach, the largest distance from a point of the placement
rows to the nearest module, set at 100 um. A square grid of pitch 100 x sqrt(2) = 141 um
meets it, and over the 1.52 mm2 of rows that is at least 76 modules. The sites are
chosen in three passes on the placed layout.

1. Control registers. Every register of the sequencer's own logic, the core registers,
   the APB unit, the input framing and the output unit (the array, locator, context
   words, queue, ranker and syndrome units aside) lies within 85 um of a module. A site is
   set at the mean place of the uncovered registers within 85 um of the first one.
2. Grid. Each point of the 141 um grid over the core that has a row within half a pitch
   and no site within the reach gets a module on the nearest row.
3. Cover. Each row point still farther than 100 um from every site gets a module.

Row points are taken on the centre line of every row segment, every 10 um from 5 um
inside its start. Release 1.3 took them on one segment of each row line in three, the
first that the database listed, so the rows right of a macro were left out; its routed
layouts had 1,121 design cells of the base revision beyond 113 um of a module site, the
farthest 211 um away (193 um in the final revision). Release 1.3.1 samples every segment.

The reach is measured on the routed layout, from the centre of each placed cell to the
centre of the nearest module (the mean of its cells' centres), by the floorplan check,
which fails above these bounds:

===========================  ======  ==========================================================
distance                     bound   derivation
===========================  ======  ==========================================================
module centre to its site    15 um   a module starts as two rows of cells, about 30 um and
                                     23 um long, right of and above its site, so its centre
                                     lies about 14 um away, and the legalizer moves it little
design cell to a module      125 um  a cell's centre lies on its row's centre line within
                                     10 um of a row point, each row point within 100 um of a
                                     site, and the module's centre within 15 um of that
control register to a        100 um  each control register within 85 um of a site when the
module                               map is made, and the module's centre within 15 um of it
===========================  ======  ==========================================================

``make check-negatives`` shows the reach failing on a routed layout without modules 000
to 099. The resulting counts and reach are given in the next table
(``reports/3_place_spares.tsv`` and the floorplan check of each level, release run
r22). Spare cells are counted apart from the design's cells in every figure, like decap
cells.

=================================  ==================  ========================
item                               ``rsdec_160``       ``rsdec_final_160``
=================================  ==================  ========================
modules                            129                 123
control, grid, cover sites         38, 63, 28          42, 63, 18
spare cells                        2,193               2,091
spare cell area                    25,980 um2          24,772 um2
share of the core area             1.03%               0.99%
design cells, fill aside           53,359              53,267
largest module shift from site     14.3 um             12.6 um
largest design cell distance       101.2 um            105.6 um
largest control register distance  84.9 um             83.8 um
=================================  ==================  ========================

Release 1.3 (run r16) had 104 and 106 modules (38, 44, 22 and 42, 47, 17 sites) with
1,768 and 1,802 spare cells.

The modules in the array's fence join the fence's group. Figure ``doc/spares_160.png``
shows the base revision's modules, coloured by the pass that set them.

15.4 Insertion
--------------

The spares are inserted at the end of placement, after the grade's placement, repair and
scan stitching and before the clock tree, and the legalizer places them with the logic
(0.3 um average and 42 um largest displacement in the base revision). Their tie nets are
routed with the rest, so no spare is added after routing, where it would replace fill
and could break Metal1 spacing of existing wires.

Each spare flop's clock pin joins the ``clk`` net before the tree is built, so that the
tree builder counts it within its clusters of 8 and a later change needs no clock
rewiring. Its reset is held inactive, and its scan input and scan enable low. The spare
flops stay out of the scan chains, and the scan shift check accounts for them by name.
The spare gates, ties and diodes are dont_touch from insertion, so that no repair uses
or moves them. The flops become dont_touch after the tree, because the tree builder stops
on a dont_touch sink.

15.5 ECO 2
----------

ECO 2 changes two registers of the register map (``doc/interface.rst``). FAILED counts
codewords that leave with ``decoded`` = 0 and no framing error, and ID bits [15:12] hold
the metal revision, 1 after ECO 2. The patch set ``eco/eco2_*.patch`` is applied to a copy
of release 1.1's patched sources (``build/eco2/src``). Each change uses the gates of one
module, as given in the next table.

==================  ==========================================  ===================
change              gates                                       modules used
==================  ==========================================  ===================
FAILED              inverter on the framing status bit, AND2    ``spare_003``
                    of the old increment and that inverse,      (base),
                    driving the two loads of the old increment  ``spare_002`` (final)
ID bit 12           OR2 of the old next state of                ``spare_002`` (base),
                    ``apb_rdata[12]`` and the ID read term      ``spare_038`` (final)
                    that already sets bit 3
==================  ==========================================  ===================

The stage ``flow/eco2.tcl`` reads the spares level's routed database, locks every cell,
fill and decap included, and checks the named nets against the registers that drive
them. It takes the chosen spare inputs off their ties, moves the old loads to the new
nets and routes the touched nets with the router's steps for small edits, with the new
routes held to Metal2 to Metal4. Ten nets change on each revision (the two old nets,
three new ones, the framing bit and the ID term that gain a load, and three tie nets).
The router also moved one neighbour in each revision, so 11 nets are rerouted (base in
run r29, final in run r30), and no cell is added, removed, moved or resized. Held to Metal2 and Metal3, the base
revision's routes moved three neighbours. The router keeps the old wires of the changed
nets where it can and joins the new loads to them. In the final revision the ID term
runs on Metal5, and its Metal5 wires and vias stay. The masks that change are Metal2 to
Metal4 and Via1 to Via3, six in all, in both revisions. The layer comparison finds the Metal1 geometry unchanged, since the router's
Metal1 pieces of the touched nets lie within Metal1 shapes that were there before. Via4,
Metal5, TopVia1 and TopMetal1 are kept by sign-off's frozen check, and ``make
mask-check`` compares the two GDS files layer by layer and fails on any change below
Metal1, contacts included, or on a kept layer.

Hold, slew and antennas are repaired without new cells. A spare buffer can be placed in
a rerouted net for slew or hold, and a spare diode connected for an antenna. Neither was
needed, since on sign-off's parasitics the changed registers keep at least 0.228 ns of
hold slack at the fast corner and 0.827 ns of setup slack at the slow one (run r18), and
the router's antenna check found nothing.

The reference netlist for sign-off's equivalence check keeps the spares level's
synthesized gates and takes only the fan-in cones of the changed registers (the FAILED
counter's low half and carry, and ``apb_rdata[12]``) from a synthesis of the patched
copy. A new flat synthesis would build the Chien unit in another shape, which a metal
change cannot follow. Sign-off's rtl check and the team's equivalence checker compare the
ECO netlist with the patched RTL.

15.6 Reset port bound
---------------------

The reset ports keep the 7.142 ns bound of release 1.0 in every grade level. In
``func`` the bound covers each port's path to the two stages of its domain's reset
synchronizer, which is asserted asynchronously. Release is timed from the synchronizer's
output against the domain clock, so no path from a reset port is timed against ``clk``,
and the bound only keeps the assertion spread well below the chip's minimum reset pulse.
In ``shift`` the test bypass takes the port to the reset pin of every register of its
domain, and the bound makes the tester's reset settle within the 40 ns shift cycle with
more than five times margin. Neither case depends on the core period, so the value holds
at 6.25 ns.

15.7 Verification
-----------------

The spares levels run the grade's bench, mutants and coverage with the grade's design
files. The ECO 2 levels run the grade's bench on the patched copy, in which the ID read
and the FAILED counts follow the new rule, and a run ``test=counters`` sends codewords
with framing errors, decoding failures and both in mid-traffic, resets each domain alone
between them, makes an access in the first cycle after each reset and checks the four
counters and ID. The own checks (floorplan, scan shift, four-state reset, clock report)
and their negative runs cover the four levels.

16 Compact derivative (release 1.4)
===================================

16.1 Purpose
------------

A second recorder of the family gives the decoder a slot of 2,072 x 1,036 um, 2.147
mm^2, 83% of release 1.0's outline. The derivative takes ECO 2's function at 140 MHz in
both revisions, ``rsdec_compact`` and ``rsdec_final_compact``, with spare modules in its
base layers, and meets every target of the specification but the outline, which the
chip fixes. Its layout is designed afresh for the slot from the same data flow. The
levels run the spares levels' stages (section 15) with four files of their own, which
only their settings name: ``flow/compact/outline.tcl``, ``flow/compact/plan.tcl``,
``flow/compact/settings.tcl`` and ``flow/compact/cells.tcl``. The ten released levels
rebuild byte for byte.

16.2 Outline and rows
---------------------

The die is 2,072.00 x 1,036.00 um. With release 1.0's margins the core is 2,051.52 x
1,013.04 um, 2.078 mm^2, 268 rows. The base netlist with scan flops covers 761,355 um^2
(the spares levels' netlists at 7.142 ns). With the macro plan of section 16.3 the rows
cover 1,126,909 um^2, so the base netlist fills 67.6% of them, against 50% in release
1.0; repair, the trees and the spare modules bring the placed rows to about 75% and
those after global route to about 77% (run r25). The final netlist covers 819,029 um^2,
72.7% of the rows (run r30), 8% more, as the specification allows for the final
revision (section 12.2), and the floorplan check holds it to 0.9 to 1.2 times the base
target, as for the other final levels.

16.3 Macro placement
--------------------

Release 1.0's arrangement fails in this core. Its north gap keeps 405.5 um between the
north data macros and about 51,000 um^2 of rows; its south gap holds the list pair with
a 120 um channel, which rises to y = 397 um under the array fence, so the band above it
keeps about 561,000 um^2 of rows, and the band and gaps together would need 124% density
for the units that release 1.0 placed there (doc/design_review.rst, row D1).

The derivative therefore keeps release 1.0's north row, reliability pairs and
pass-through columns, which set the bus route and the north pins, and moves the south
row:

==================  ===================================================  ======================
macros              place                                                orientation
==================  ===================================================  ======================
data 0, 1           as release 1.0, set in 120 um                        R0, pins facing south
data 2, 3           flush with the core's south-west and south-east      MX, pins facing north
                    corners
reliability 0 to 3  as release 1.0                                       R0 above MX
lists 0, 1          in the south row, side by side, 20 um apart and      MX, pins facing north
                    20 um from data 3
==================  ===================================================  ======================

The south row needs no set-in, since the pass-through columns lie at the latitude of
the north row only. Standing in the south row, the list pair leaves the centre band its
full height from the south row's pin halo (y = 168.3 um) to the north row's (y = 867.0
um), 698.7 um, and the fence stands in its middle as in release 1.0. The two lists face
the band like the data macros; their edges without pins keep 20 um of keep-out instead
of two 40 um halos, since no pin faces them. The south pins keep release 1.0's window,
from data 2's east edge to list 1, now 91.9 um for the 165 pins (0.56 um a pin, still
alternating Metal2 and Metal4). The north pins keep the north gap, and the pass-through
pins the latitude of the north row. Every side keeps release 1.0's order.

16.4 Logic placement
--------------------

The key-equation array keeps its fence in the middle of the band. Placement's repair
adds about 3% to the array's cells, so the fence is sized at 62% of the synthesized
array and ends at 63.9% (556 x 363 um), under the 65% that the review allows. The
placer is free elsewhere, at a target density of 0.84. The regions of the routed base
level carry the following share of their rows after global route (run r26,
``scripts/region_use.tcl``):

==============  ===========  ===========  ===========
region          rows (um^2)  base         final
==============  ===========  ===========  ===========
fence           201,703      63.9%        64.2%
north gap       51,129       63.5%        61.6%
strips west     127,476      81.0%        78.4%
strips east     127,487      83.0%        79.6%
band            570,786      76.1%        78.2%
south gap       23,179       72.7%        70.8%
all rows        1,126,909    73.5%        73.8%
==============  ===========  ===========  ===========

The strips beside the reliability pairs stay the densest rows. The paths between them
and the fence meet at the slow corner, and the tightest path of the base revision runs
inside the Chien unit. Two ways to place the logic by region were tried and dropped
(run r26, section 3): routability-driven placement, and a fence for the output unit
above the south pin window, which crowded the window's mouth.

Global route keeps part of each layer for the detailed router (65% of Metal2, 50% of
Metal3, 15% of Metal4 and Metal5). On the routed levels it leaves 17 and 1 gcell edges
one track over that adjusted capacity, at the mouth of the east reliability pair's
channel, none of them short of physical tracks, and detailed routing ends clean.

16.5 Cells that the flow adds
-----------------------------

The flow adds tie cells, a scan enable tree, reset trees, clock buffers, repair buffers
and decap cells. The derivative sets their rules as follows (``flow/compact/cells.tcl``,
``flow/compact/settings.tcl``):

* Constant loads are grouped by place in Hilbert order, at most 8 loads within 25 um of
  the group's first, with one tie cell at the group's centre and no buffer behind it.
  The tie nets are kept from repair, which would give each far load its own tie cell.
* The scan enable tree is built by place at 8 loads a level, as in the 160 MHz levels.
  Hold repair in the shift mode adds delay buffers to it.
* Each reset net is traced back through placement's buffers to its driver and gets a
  tree by place at 8 loads a level, whose nets are kept from repair. A reset tree may be
  at most as deep as a tree of 8 loads a level for its pins (5 for the core reset's
  4,466 pins); a reset port, which feeds only its synchronizer, is not held to it.
* 15% of the rows are kept free for routing and repair, and decap cells fill the rows
  up to the remaining 85% after global route.
* Spare modules are fixed once placement has made them legal.

``make distribution`` (``scripts/distribution.py``) checks the tie and reset rules on the
routed layout. The counts on the routed layouts are given in the next table, the compact
levels' from runs r29 (base) and r30 (final) (``scripts/cell_kinds.py`` and ``make
distribution``), against the
160 MHz spares levels of release 1.3.1 (run r24).

==============================  ================  ================  ================  ================
cells                           160 MHz spares,   compact, base     160 MHz spares,   compact, final
                                base                                final
==============================  ================  ================  ================  ================
tie cells (design)              2,806             748               2,796             773
scan enable buffers, depth      1,083, 16         1,124, 27         1,104, 15         1,235, 20
reset buffers                   1,024             714               962               737
core reset depth (pins)         29 (4,466)        4 (4,466)         21 (4,489)        4 (4,697)
clock buffers                   1,136             1,053             1,086             1,081
repair buffers (setup, slew,    7,249             5,543             7,143             7,694
fanout, remapped)
hold buffers                    968               782               733               946
decap cells, area (um^2)        9,502, 110,254    9,551, 109,907    9,338, 110,005    3,643, 41,250
spare modules, cells            129, 2,193        102, 1,734        123, 2,091        103, 1,751
design cells (no fill, decap,   53,349            50,215            53,257            55,835
spares)
==============================  ================  ================  ================  ================

Grouping the ties removes some 2,050 cells, and the planned reset trees some 300
buffers, with the core reset 4 buffers deep instead of 21 to 29. The scan enable tree
keeps its size: its planned 851 buffers are those of the 160 MHz levels, and hold repair
in the shift mode adds the rest. In the base revision the rows hold the same decap area
as release 1.0 at 85% use, since the compact flow adds fewer cells. The final revision's
8% more logic leaves its cells at 81.1% of the rows after global route, so its decap
area is 41,250 um^2, 112 pF against the base revision's 299 pF (the flow's route log).
The spare map gives fewer modules on the smaller rows.

16.6 Power grid and spares
--------------------------

The grid keeps section 9.4's layers, widths and 75.6 um TopMetal1 strap pitch across the
new width, 27 straps of each rail. Fed at the middle of each strap, it gives a static
drop of 0.76% on VDD and 0.74% on VSS for the base revision and 0.68% and 0.63% for the
final one at the typical corner with the workload's activity (run r26), against the
3% limit. The spare map of section 15.3 gives 97 modules on the base level's rows and
102 on the final level's. Every design cell lies within 99.2 and 104.0 um of a
module's centre and every control register within 78.5 and 82.5 um, against the bounds
of 125 and 100 um of section 15.3.
