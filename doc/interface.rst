=======================
sesheke-rsdec interface
=======================

1 Overview
==========

The top module ``rsdec`` has five interfaces: the codeword input stream, the corrected
output stream, an APB slave, the pass-through bus and the test ports. The two revisions
have the same ports in the same places. Every input is registered in the first cycle
after it arrives, and every output comes from a flop. The code, the trials and the
decoding rules are defined in the specification (plan), sections 2 and 3.

The document covers release 1.0 (levels ``rsdec`` and ``rsdec_final``) and release 1.1
(levels ``rsdec_eco1`` and ``rsdec_final_eco1``). Release 1.1 adds the CONTROL field
``check_reserve`` (section 6.4) and changes nothing else at the ports. Text marked
release 1.1 does not apply to release 1.0, in which ``check_reserve`` is 0. The 160 MHz
levels (``rsdec_160``, ``rsdec_final_160`` and their spares levels) have the ports and
registers of release 1.1 with ``clk`` at 160 MHz.

ECO 2 is a change in metal and via layers of the spares levels, giving levels
``rsdec_160_eco2`` and ``rsdec_final_160_eco2``. It changes the count of FAILED and the
value of ID (section 6.5) and nothing else. Text marked ECO 2 applies to these two
levels only.

2 Ports
=======

The ports are grouped by interface on the side that the data flow gives them. The budget
of a port is the part of its clock period used outside the block. An input arrives up to
the budget after the clock edge, and an output must be valid the budget ahead of the
next edge. The budgets below apply in ``func``. In ``shift`` every port is held to 10 ns
of the 40 ns period. The test ports are timed against the clock of their chain (section
9). The reset ports are asserted asynchronously and released through synchronizers
inside the block, so they carry no budget, and ``scan_en`` and ``test_mode`` are held at
0 in ``func``.

The ports of the codeword streams are listed in the next table.

=================  =====  =====  ======  ===========  ========================================
port               dir    bits   side    budget (ns)  function
=================  =====  =====  ======  ===========  ========================================
``clk``            in     1      north   clock        core clock, 140 MHz
``rst_n``          in     1      north   async        core reset, active low
``in_valid``       in     1      north   2.9          the input beat is valid
``in_ready``       out    1      north   2.9          the block can take a beat
``in_data``        in     32     north   2.9          four symbols
``in_rel``         in     16     north   2.9          four reliability codes
``in_sop``         in     1      north   2.9          first beat of a codeword
``in_eop``         in     1      north   2.9          last beat of a codeword
``out_valid``      out    1      south   3.6          the output beat is valid
``out_ready``      in     1      south   3.6          the receiver takes the beat
``out_data``       out    32     south   3.6          four symbols, corrected
``out_rel``        out    16     south   3.6          four reliability codes, as received
``out_sop``        out    1      south   3.6          first beat of a codeword
``out_eop``        out    1      south   3.6          last beat of a codeword
``out_status``     out    16     south   3.6          status word on the first beat (section 4)
=================  =====  =====  ======  ===========  ========================================

The APB, pass-through and test ports are listed in the next table. The budgets of the
test ports apply in ``func``.

=================  =====  =====  ======  ===========  ========================================
port               dir    bits   side    budget (ns)  function
=================  =====  =====  ======  ===========  ========================================
``pclk``           in     1      south   clock        APB clock, 50 MHz
``presetn``        in     1      south   async        APB reset, active low
``apb_addr``       in     8      south   9.0          byte address
``apb_sel``        in     1      south   9.0          select
``apb_enable``     in     1      south   9.0          access phase
``apb_write``      in     1      south   9.0          1 for a write
``apb_wdata``      in     32     south   9.0          write data
``apb_rdata``      out    32     south   9.0          read data
``apb_ready``      out    1      south   9.0          the access completes
``apb_slverr``     out    1      south   9.0          the access completes with an error
``pt_clk``         in     1      west    clock        pass-through clock, 166 MHz
``pt_rst_n``       in     1      west    async        pass-through reset, active low
``pt_in_data``     in     144    west    3.0          bus in
``pt_out_data``    out    144    east    3.3          bus out
``scan_en``        in     1      south   static       scan shift enable
``test_mode``      in     1      south   static       bypass of the reset synchronizers
``scan_in``        in     8      south   3.6          scan chain inputs
``scan_out``       out    8      south   3.6          scan chain outputs
=================  =====  =====  ======  ===========  ========================================

3 Codeword stream
=================

3.1 Beats
---------

A codeword is 60 beats. Beat b carries the symbols j = 4b to 4b + 3 in the lanes of the
next table, and the output uses the same lanes.

======  ===================  ==================  ==================
lane k  symbol               data bits           reliability bits
======  ===================  ==================  ==================
0       j = 4b               ``[7:0]``           ``[3:0]``
1       j = 4b + 1           ``[15:8]``          ``[7:4]``
2       j = 4b + 2           ``[23:16]``         ``[11:8]``
3       j = 4b + 3           ``[31:24]``         ``[15:12]``
======  ===================  ==================  ==================

3.2 Handshake
-------------

A beat is transferred at a rising edge of ``clk`` at which valid and ready are both 1.
``in_ready`` comes from a register and does not depend on ``in_valid`` in the same
cycle. The block looks only at transfers, so ``in_valid`` may fall between beats and the
data may change while no transfer takes place. ``in_ready`` is low during a core reset
and until the first configuration has arrived. Otherwise it is low only while the block
cannot store the beat, for example when all 16 ring slots are in use and two beats of
the next codeword wait in the input registers, or while it fills the missing beats of a
short codeword (section 3.3). With ``out_ready`` held high, at most one codeword in 16
needing all trials and the others decoding at their first trial, whatever their errors
and certain erasures, ``in_ready`` stays high and one codeword is taken every 60 cycles.

The block never withdraws an output beat. Once ``out_valid`` is 1, it stays 1 and the
other outputs stay unchanged until the beat is transferred. ``out_ready`` may be low for
any number of cycles. ``out_valid`` may be low between codewords and between the beats
of one codeword. A codeword sent to an idle block can pause after beat 0 while the
corrections of its later beats are still being written. While ``out_valid`` is 0 the
other outputs of the stream carry no meaning.

3.3 Framing
-----------

A codeword starts at a beat with ``in_sop`` = 1, which is its beat 0, and ends normally
with ``in_eop`` = 1 on beat 59. The cases that break this rule and their outcome are
listed in the next table.

====================================  ==========================================================
input                                 outcome
====================================  ==========================================================
beats outside a codeword without      discarded without output, one FRAMING count per run of
``in_sop``                            discarded beats
``in_eop`` on beat k < 59             the codeword ends with beat k, and reception waits for the
                                      next ``in_sop``
no ``in_eop`` on beat 59              beat 59 is the last, and later beats are discarded until
                                      the next ``in_sop``
``in_sop`` on beat k > 0              the open codeword ends with beat k - 1, and this beat is
                                      beat 0 of a new codeword
``in_sop`` and ``in_eop`` on one      a codeword of one beat
beat
====================================  ==========================================================

Each of the last four cases gives exactly one codeword with a framing error. It leaves
as 60 beats with the data and reliabilities as received, zero in the missing beats, and
it is not decoded. After a core reset reception waits for ``in_sop``.

3.4 Output
----------

Unless a core reset intervenes, every codeword that starts at an ``in_sop`` leaves as
exactly 60 beats, with ``out_sop`` on beat 0 and ``out_eop`` on beat 59. Codewords leave
in the order in which they arrived. ``out_status`` carries the status word on beat 0 and
is zero on the other beats. ``out_rel`` carries the received reliabilities.

``out_data`` carries the received symbols. When the codeword is decoded and
``correct_enable`` is 1, every changed symbol j is replaced by the received symbol plus
its error value e_j, a bitwise exclusive or (specification, section 3.4). With
``correct_enable`` = 0 the data leave unchanged and the status word is the same as with
correction.

3.5 First-trial latency
-----------------------

The latency is counted in rising edges of ``clk`` from the edge that transfers the last
input beat of a codeword to the first edge at which ``out_valid`` is 1 for it, with
``out_ready`` held at 1. It is given here for a codeword that reaches an idle decoder (no
codeword ahead of it in the block), is accepted at trial 0 and has no certain erasure
(f0 = 0), at P = 8.

Such a codeword leaves after exactly 55 + S cycles. The Chien unit tests the eight
positions 8g to 8g + 7 in one scan cycle and passes V roots per cycle to the Forney
stage, V = 2 in the base revision and 4 in the final one. A group g that holds n > V
changed symbols stalls the scan for ceil(n / V) - 1 cycles, and S is the sum over the 30
groups. A codeword with at most V changed symbols in every group therefore leaves after
55 cycles, and one with eight changed symbols in one group after 58 in the base
revision and 56 in the final one. The check reserve does not change the latency (release 1.1).

4 Status word
=============

``out_status`` is valid on the beat with ``out_sop``. Its fields are given in the next
table for the three kinds of codeword.

==========  ===============  ==========================  ========================  ========================
bits        field            decoded                     not decoded               framing error
==========  ===============  ==========================  ========================  ========================
[0]         decoded          1                           0                         0
[1]         framing error    0                           0                         1
[5:2]       trial            index of the accepted       0                         0
                             trial, 0 to 8
[10:6]      corrections      changed symbols, 0 to 16    0                         0
[15:11]     erasures         E of the accepted trial     f0, 17 for more than 16   f0 of the received
                                                                                   symbols
==========  ===============  ==========================  ========================  ========================

In the base revision f0 is always 0. A codeword is not decoded when no trial's candidate
is accepted, when ``last_trial`` stops the trials first, or when f0 is above 16. In
release 1.1 a candidate must also leave the checks that ``check_reserve`` asks for
(section 6.4).

5 Pass-through
==============

The bus passes through two registers on ``pt_clk``. The value on ``pt_in_data`` in
``pt_clk`` cycle n appears on ``pt_out_data`` in cycle n + 2, for every n. The bus has
no handshake and no other function.

6 APB registers
===============

6.1 Protocol
------------

The slave follows APB with wait states. An access begins with a setup cycle
(``apb_sel`` = 1, ``apb_enable`` = 0), followed by access cycles (``apb_enable`` = 1),
and completes at the first rising ``pclk`` edge of an access cycle with
``apb_ready`` = 1. ``apb_ready`` comes from a flop, so every access has at least one
wait state. The cycles of an access are counted in rising ``pclk`` edges, from the edge
that ends the setup cycle to the completing edge. An access to ID, CONTROL or STATUS,
and every access that is refused at its start, completes within 4 such edges. A counter
read completes within 16, also when it ends with an error. The design takes 2 edges for
ID, CONTROL and STATUS and 7 for a counter read.

In the completing cycle ``apb_rdata`` holds the register of a read without error and is
zero otherwise. ``apb_slverr`` is 1 only in the completing cycle of an access with an
error. An access with an error changes nothing.

6.2 Register map
----------------

The registers are 32 bits wide at the byte addresses of the next table.

=======  ===========  ======  ==================  ===============================================
address  register     access  reset value         contents
=======  ===========  ======  ==================  ===============================================
0x00     ID           RO      0x5244_0008 base,   {16'h5244, function revision [15:12], 3'd0, FINAL,
                              0x5244_0108 final,  ROOTS_PER_CYCLE[7:0]}
                              ECO 2 section 6.5
0x04     CONTROL      RW      0x0000_0081         ``correct_enable``, ``last_trial``,
                                                  ``check_reserve`` (release 1.1)
0x08     STATUS       RO      0x0000_0002 or      ``core_ready``, ``config_pending``
                              0x0000_0003
0x10     DECODED      RO      0 after ``rst_n``   codewords decoded
0x14     FAILED       RO      0 after ``rst_n``   codewords not decoded (section 6.3)
0x18     SYMBOLS      RO      0 after ``rst_n``   symbols corrected
0x1C     FRAMING      RO      0 after ``rst_n``   framing errors
=======  ===========  ======  ==================  ===============================================

The ID value is given for P = 8. The fields of CONTROL and STATUS are given in the next
table. Bits that are not listed read as 0, and writes to them are ignored.
``check_reserve`` is a field of release 1.1 only. Release 1.0 ignores writes to
CONTROL[11:8] and reads them as 0, while release 1.1 stores them, so a driver written
for release 1.0 that writes ones there sets a reserve. A write of 0xFFFF_FFFF reads back
as 0x0000_0FF1 in release 1.1 and 0x0000_00F1 in release 1.0.

============  ======  ===================  =====  ==================================================
register      bits    field                reset  meaning
============  ======  ===================  =====  ==================================================
CONTROL       [0]     ``correct_enable``   1      1 applies the corrections, 0 is detect only
CONTROL       [7:4]   ``last_trial``       8      highest trial index run, 9 to 15 act as 8
CONTROL       [11:8]  ``check_reserve``    0      checks left unused, R (release 1.1, section 6.4)
STATUS        [0]     ``core_ready``       core   the core is out of reset and configured
STATUS        [1]     ``config_pending``   1      a configuration transfer is due or in flight
============  ======  ===================  =====  ==================================================

``core_ready`` follows the core through a synchronizer and is not set by ``presetn``.
``config_pending`` is 1 from a write to CONTROL, from the release of ``presetn`` and
from a request of the core after its reset, until the core has applied the value and no
further transfer is due. The core applies a new value to all of its units at once, when
the output is between codewords, so ``config_pending`` stays 1 while the output holds
part of a codeword, for example while ``out_ready`` is low. When a codeword takes the
new value is specified in section 8.3. The first access after the release of ``presetn``
waits until the domain is ready (section 7).

The accesses that end with an error are listed in the next table. Every other access
completes without error.

==========================================================  =================================
access                                                      outcome
==========================================================  =================================
any access to an address outside the map (0x0C, 0x20 to     ``apb_slverr``
0xFC, or ``apb_addr[1:0]`` not zero)
a write to ID, STATUS or a counter                          ``apb_slverr``
a counter read while ``core_ready`` is 0, or when it falls  ``apb_slverr``
before the snapshot has arrived
==========================================================  =================================

6.3 Counters
------------

The four counters are 32 bits wide, wrap around, and are cleared by ``rst_n`` alone.
They count the events of the next table. A codeword is counted at the edge at which its
``out_sop`` beat is transferred.

===========  =====================================  ===========================================
counter      adds                                   event
===========  =====================================  ===========================================
DECODED      1                                      a codeword with ``decoded`` = 1 leaves
FAILED       1                                      a codeword with ``decoded`` = 0 leaves, except
                                                    one with a framing error in ECO 2
SYMBOLS      the status field ``corrections``       every codeword that leaves
FRAMING      1                                      a codeword with a framing error leaves
FRAMING      1                                      the input takes the first beat of a run of
                                                    discarded input beats, after the codeword
                                                    before it has a slot and is filled
===========  =====================================  ===========================================

The input takes that beat from its registers only then, so a run of discarded beats can
be counted up to about 62 cycles after the transfer of its first beat, and later while
all 16 ring slots are in use.

With ``correct_enable`` = 0, SYMBOLS counts the symbols that would have been corrected.
Every counter read takes a new snapshot of all four counters at one ``clk`` edge between
the setup cycle of the read and its completion, and returns the requested counter from
it. Reads of two counters therefore come from two snapshots.

6.4 Check reserve (release 1.1)
-------------------------------

A trial's candidate has 2L + E = 16 - k, where L is the degree of its error locator, E
its erasures and k the final value of the array's k. With ``check_reserve`` = R a
candidate is accepted only if, beyond the checks of release 1.0, 2L + E <= 16 - R, so
that R check equations stay unused to detect a wrong candidate. A trial that fails this
is rejected like any other and the next trial runs. With R = 0 the decoder behaves
exactly as in release 1.0.

Both sides of the comparison have the parity of E, so with E even an odd R acts as the
next even value (R = 1 admits at most 14, as R = 2 does). The base revision always has E
even. The effect of R >= 1 on the trials of 16 erasures is listed in the next table.

=========================================  ================================================
case                                       outcome with R >= 1
=========================================  ================================================
base revision, trial 8 (16 erasures)       never accepted, so a codeword that release 1.0
                                           takes at trial 8 is not decoded
final revision, f0 > 16 - R                not decoded, with the status of any codeword
                                           that is not decoded (erasures field f0, or 17
                                           above 16)
final revision, last trial of an odd f0    never accepted, since it erases 16
=========================================  ================================================

The field takes effect as ``last_trial`` does. It travels with the other fields in the
configuration transfer (section 8.3), and a codeword takes the value in force when its
decoding opens, which is also when it takes ``last_trial``. A codeword that is being
decoded when a new value arrives, for example one running all nine trials, keeps the
value of its open, while a codeword opened after the change uses the new one.

6.5 Counters and ID in ECO 2
----------------------------

In ECO 2 FAILED counts only the codewords that leave with ``decoded`` = 0 and no
framing error. A codeword with a framing error is counted by FRAMING alone, where
earlier levels count it in both. Because FRAMING also counts the runs of discarded
input beats, software could not recover the number of decoding failures from FAILED
and FRAMING before. The counts that one event adds are given in the next table.

===============================  =======  ===================  ============  =======
event                            DECODED  FAILED before ECO 2  FAILED ECO 2  FRAMING
===============================  =======  ===================  ============  =======
decoded codeword leaves          1        0                    0             0
codeword not decoded leaves      0        1                    1             0
framing-error codeword leaves    0        1                    0             1
run of discarded beats starts    0        0                    0             1
===============================  =======  ===================  ============  =======

The events and their timing are otherwise those of section 6.3, including the
simultaneous events of section 8.5.

ID bits [15:12] hold the function revision. It is 1 wherever FAILED leaves out codewords
with a framing error, that is after ECO 2 and in the compact levels of release 1.4, whose
base layers are new but carry ECO 2's function, and 0 elsewhere, so that software can
tell the two FAILED rules apart. Up to release 1.3.1 the field was called the metal
revision, with the same values on every level then released. The fields of ID are given
in the next table.

========  =================  ==============================================
bits      field              value
========  =================  ==============================================
[31:16]   prefix             0x5244
[15:12]   function revision  1 where FAILED leaves out framing errors, else 0
[11:9]    reserved           0
[8]       ``FINAL``          0 in the base revision, 1 in the final revision
[7:0]     roots per cycle    P
========  =================  ==============================================

The values that ID reads at P = 8 are listed in the next table by level.

===========  ========  ==============  =====================================================
ID           revision  function rev.   levels
===========  ========  ==============  =====================================================
0x5244_0008  base      0               ``rsdec``, ``rsdec_eco1``, ``rsdec_160``,
                                       ``rsdec_160_spares``
0x5244_0108  final     0               ``rsdec_final``, ``rsdec_final_eco1``,
                                       ``rsdec_final_160``, ``rsdec_final_160_spares``
0x5244_1008  base      1               ``rsdec_160_eco2``, ``rsdec_compact``
0x5244_1108  final     1               ``rsdec_final_160_eco2``, ``rsdec_final_compact``
===========  ========  ==============  =====================================================

7 Resets
========

Each domain has its own reset. A reset is asserted asynchronously, and the domain leaves
reset at the second or third rising edge of its clock after the port rises. With
``test_mode`` = 1 the flops follow the reset port directly. What each reset alone does
at the ports is given in the next table.

============  ============================================  ============================================
reset         while asserted                                after release
============  ============================================  ============================================
``rst_n``     ``in_ready`` and ``out_valid`` are 0. Every   ``in_ready`` stays 0 until a configuration
              codeword inside is lost, and a codeword       transfer has completed, which needs the APB
              that was leaving stops without ``out_eop``.   domain out of reset. Reception then waits
              The counters are cleared, ``core_ready``      for ``in_sop``.
              falls and counter reads end with
              ``apb_slverr``.
``pt_rst_n``  ``pt_out_data`` is 0.                         ``pt_out_data`` is 0 up to the fourth or
                                                            fifth rising edge after the port rises, and
                                                            then follows section 5.
``presetn``   ``apb_ready`` is 0 and an access in flight    Accesses are served again. CONTROL reads
              is dropped. The core keeps decoding under     0x0000_0081, and the core takes that value
              its configuration, and the counters keep      at its next codeword boundary.
              counting.
============  ============================================  ============================================

An access or a beat that is offered in the first cycle after a release waits until the
domain is ready, as ``apb_ready`` or ``in_ready`` shows, and is then served normally.

In release 1.1 the check reserve follows the same rules. After ``rst_n`` alone the
transfer that the core requests carries the whole of CONTROL, ``check_reserve``
included, so every codeword accepted after ``in_ready`` rises uses the programmed R and
CONTROL reads it back unchanged. After ``presetn`` alone CONTROL reads 0x0000_0081, so
R returns to 0, and the core takes that at its next codeword boundary. A codeword inside
the block at that time may use the earlier R or 0.

8 Shared resources and simultaneous requests
============================================

8.1 List memories
-----------------

Each list memory is a single-port macro shared by four requesters. Per macro and per
cycle one request is granted, in the fixed order output read, descriptor read,
descriptor write, correction or status write. A request that is not granted waits and is not
lost. Read data return 2 cycles after the grant cycle, in the order of the grants. A
read granted after a write to the same address returns the written word. The sequencer
reads a descriptor only after ``desc_done``, so it never reads a descriptor word that is
still to be written.

The Chien unit gives the output the status word and the corrections of beat 0 with its
decision, before they are written. When the output is waiting on that codeword it uses
them directly and reads no status word. When it is still busy with an earlier codeword
it reads the status word from the list memory instead, only after ``verdict_valid``. The
corrections of later beats are always read after ``verdict_valid``, and the last beat
leaves only after it. ``verdict_valid`` follows the grant of the codeword's last
correction and status write, so the output never reads a word that is still to be
written. Because the output comes first it never waits for the list memories.

8.2 Ring ports
--------------

Port A of every ring macro is written by the input alone. Port B of each macro is read
by the output and by the sequencer's syndrome reads, and the output is granted first. A
slot's words are read only after the input has written them, and the input writes a slot
again only after the output has released it, which it does after its last read request.
A write and a read of the same address therefore never meet in one cycle.

8.3 Configuration transfer
--------------------------

A new configuration is applied at a codeword boundary. Every codeword whose ``in_sop``
is accepted after ``config_pending`` has returned to 0 uses the new value of every
field. A codeword already inside the block may use the old or the new value of each
field, and the fields may differ for it, but a field never changes while one codeword
is being decoded or leaving. ``last_trial`` and ``check_reserve`` (release 1.1) are
taken together when the codeword's decoding opens, so they always come from one
configuration. The cases in which requests meet are listed in the next table.

=============================================  ================================================
case                                           outcome
=============================================  ================================================
write to CONTROL while a transfer is in        CONTROL reads the new value at once. The
flight                                         transfer in flight completes with the older
                                               value, and a second transfer of the value then
                                               in CONTROL follows. Of several writes during one
                                               transfer only the last reaches the core.
``presetn`` during a transfer                  The core receives the whole earlier value or
                                               nothing, never a mixed value. A transfer of the
                                               reset value follows.
``rst_n`` during a transfer                    After the release a transfer of the current
                                               CONTROL completes before ``in_ready`` rises.
``rst_n`` and ``presetn`` together             The core takes the reset value.
a transfer completes as a unit starts a        The order is free, and the codeword uses
codeword already inside the block              either value.
=============================================  ================================================

8.4 Counter snapshot
--------------------

A counter event at the same edge as the copy is in the snapshot for all the counters it
changes, or for none. Two counter reads in a row take two snapshots. The second starts
once the handshake of the first has returned to idle, which the 16-cycle bound of
section 6.1 includes. A ``rst_n`` during a snapshot ends the read with ``apb_slverr``. A
``presetn`` during a snapshot drops the access, and the next counter read starts a new
snapshot. The snapshot and the configuration transfer use separate handshakes and are
not ordered against each other.

8.5 Simultaneous codeword events
--------------------------------

The outcome of events that fall into one cycle is given in the next table.

=================================================  ============================================
events                                             outcome
=================================================  ============================================
a codeword with a framing error leaves as a run    FRAMING adds 2
of discarded beats is counted
``in_sop`` on the beat after a beat 59 without     that beat starts a new codeword, and no beat
``in_eop``                                         is discarded
``in_sop`` and ``in_eop`` on beat k > 0            the open codeword ends with beat k - 1, and a
                                                   one-beat codeword follows, both with a
                                                   framing error
``rst_n`` falls at a beat's transfer edge          the beat is not accepted
=================================================  ============================================

9 Test ports
============

In ``shift`` the three clocks run at 40 ns with ``scan_en`` = 1 and ``test_mode`` = 1.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 5 are clocked by
``clk``, chain 6 by ``pt_clk`` and chain 7 by ``pclk``. In the RTL ``scan_out`` is 0,
and the chains exist only in the netlist.
