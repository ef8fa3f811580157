Surviving mutants and the bench's run time
==========================================

The top's mutant run left three survivors of the 50 drawn, and its twelve
bench runs took 41 s against the 40 s that the sign-off command asks for,
which gate-level runs and mutants then repeat many times.

::

   survivor 9 (all): rtl/cwr_packer_align.sv:90: u_packer3.u_cw.command_complete
     inverted in 'here[g] & command_complete', in the logic of u_packer3.u_align.spills
   survivor 27 (all): rtl/cwr_packer_cw.sv:260: u_packer1.u_cw.allocation_end[12]
     stuck at 1 (Yosys's $add, pin Y, bit 3 of 9)
   survivor 105 (control): rtl/cwr_packer_egress.sv:190: bit 8 of the value after
     'read_pointer[h] <= read_pointer[h] + 1'b1;' inverted, in the logic of
     u_packer3.u_egress.read_pointer (Yosys's $mux, pin Y, bit 8 of 9)
   note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

The draw depends on the text of each RTL expression, not on the bench, so the
same 50 mutants are drawn again after a bench change. Each was tried against
the new bench on its own, with the mutated netlist of that run and
``+signoff_mutant=N``, before the whole run was repeated.

Mutant 27
---------

Bit 3 of group 1's allocation end in channel 1 stuck at 1 adds 8 words to that
group's buffer occupancy whenever the true pointer has bit 3 clear. Only the
egress choice reads the occupancy in a way that shows at the port (rule 2 of
section 6.1 of the Crummock-CWR interface specification: least free space
first), and the
input margin of the codeword builder, which only moves a stall. The egress
order run compared two full groups of equal size, whose order is free, against
two nearly empty ones about 100 words smaller, and allowed 16 words of slack.

The two full groups of each round now store five codewords of 192 and of 184
bytes in every channel, 120 and 115 words. The nearly empty groups close their
codewords first and fill the egress pipeline while no encoder is ready, so the
first words of the full groups after ready rises are chosen by the rule alone.
The bench now requires the first word of either full group to be the NCP word
of the fuller one. In channel 1 group 1 then ends at word 115, with bit 3
clear, and the mutant sends group 1 first::

   ERROR: cycle 20099 channel 1: first word after ready rose of groups 0011 is of
   group 1, while group 0 holds the most words

Mutant 105
----------

The mutated multiplexer belongs to group 2 of channel 3. Its read pointer's
wrap bit then toggles in every cycle, so on alternate cycles the group's buffer
seems to hold 256 words more. The data stay correct, but the codeword builder
stalls the group on every other cycle, so channel 3 takes group 2's beats at
half rate. The back-to-back run measures each port's rate with all six
channels open, and the allocator simply led port 2's frames round the slow
channel.

The six pairings of the partial run place each group alone on one channel, and
together they cover all 24 pairs of group and channel. Each pairing now starts
with twelve 64-byte frames per group, and every port must take one beat a cycle
over 120 cycles, as section 6.2 of the specification states for a free channel::

   ERROR: port 2 took 65 beats in 120 cycles of 64-byte frames alone on channel 3

Mutant 9
--------

This mutant changes no output and is left as a survivor. ``spills`` is the
third push of a beat that closes a full codeword (``command_full``) with bytes
past the end of the open word (``command_overflow``). Both the original term
``here & command_complete & command_full & command_overflow`` and the mutant's
``here & ~command_complete & command_full & command_overflow`` are 0 in every
reachable state, for the reasons below.

* ``command_overflow`` is set only with ``command_complete`` (``first_end > 8``
  against ``first_end >= 8``), so the mutant's term is 0 by itself.
* Every codeword size that reaches the builder is a multiple of 8. The table
  lookup keeps bits 10:3 of the entry and clamps to 64 or 1784, both multiples
  of 8.
* A codeword always opens at byte 0 of a word, and its count and room change by
  the same number of bytes on every beat, so ``count + room`` equals the size.
  Its offset in the open word is therefore ``8 - room`` when the room falls
  below 8. Room never reaches 0 while the codeword is open, because it closes
  when the room is at most the beat's bytes.
* A full close thus ends the beat's first part exactly at the word's end
  (``first_end == 8``), and ``command_overflow`` is 0 whenever
  ``command_full`` is 1.

The sign-off proof reported no result in its minute: the argument needs the
invariant on ``count`` and ``room``, and ``room`` has no reset, so a plain
induction step starts from states that no run reaches.

Bench time
----------

The run time follows the strobes and the register accesses rather than the
traffic. Strobes must be 4,096 cycles apart, and a register access costs about
60 core cycles, so the 128 set-up accesses of the shortened run take about
7,800 cycles before its first frame. The registers run alone needs 16 strobes to wrap the symbol count, about
66,000 cycles, and makes 840 accesses in that time. On top of that, every run
waited a fixed 2,700 cycles after its closing strobe, and the three runs that
read the counters within a symbol waited for one strobe more than they needed.

The bench now stops a run 100 cycles after the last byte of every frame has
left the ports, and the closing strobe of a counter snapshot also serves the
drain. Traffic windows that exceeded what their checks need were shortened:
contention (4,500 and 5,500 cycles), shortened (7,000), strobes (seven symbols
of traffic, which still gives the seven strobe offsets of port 3's 7-beat
frames), capacity (5, 9 and 10 frames of budget, the carry after the large
frame unchanged), back-pressure (3,400 cycles of fill per group, which exceeds
the 3,024 that six buffers of 252 words take at 4 bytes a cycle), resets
(shorter waits between its steps) and egress order (a shorter wait after each
release of ready). No case was dropped, and the
workload run is unchanged up to its drain.

Results
-------

The changes were checked with the top's bench and mutant run, the partition's
bench run and both levels' coverage runs, each in a folder of its own. Their
figures against the previous run of the same checks are listed below. The new
bench times were taken on a shared machine with a load of about 18 on 15 cores.

===============================  ===============  ===============
Figure                           Before           After
===============================  ===============  ===============
Mutants caught, all              28 of 30         29 of 30
Mutants caught, control          19 of 20         20 of 20
Bench cycles, twelve runs        396,642          339,756
rtl_simulation_s, top            40.8             34.8
rtl_simulation_s, partition      40.8             37.5
Line coverage, top               1,192 of 1,200   1,192 of 1,200
Branch coverage, top             492 of 499       492 of 499
Line coverage, partition         505 of 509       505 of 509
Branch coverage, partition       218 of 222       218 of 222
bench_ingress_beats_per_cycle    4.0              4.0
bench_fetch_offset_worst_cycles  732              732
===============================  ===============  ===============

::

   PASS  bench        16 of 16 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 1292 s
           note: survivor 9 (all): rtl/cwr_packer_align.sv:90: u_packer3.u_cw.command_complete
           inverted in 'here[g] & command_complete', in the logic of u_packer3.u_align.spills
   27,all,caught,test=egress_order
   105,control,caught,test=partial

The other 47 mutants are caught as before. Mutants 17 and 104, which break the
register handshake, now end as hung rather than caught, which counts the same.
At both levels the uncovered points are exactly the ones left uncovered before.

Open points
-----------

The bench still takes more than 30 s on a loaded machine. The registers run alone
takes 69,086 cycles, because the symbol count wraps only after 16 strobes,
and the strobe spacing paces the strobes, partial, egress order and capacity
runs likewise. A further cut would have to drop the wrap or merge cases.
Gate-level runs were not repeated, and the mutant check's own time (1,292 s
against 825 s before) reflects the machine's load rather than the bench, so it
was not compared. Mutant 9 stays a survivor by its nature, and a bench can
never kill it.

Mutant 8 after the reset synchronizer change
--------------------------------------------

The synchronizer change recorded in "Raw resets kept to the synchronizer
chains" moved the draw by one. Mutant 9 above is now number 10, with the same
line, instance and change, and stays a survivor for the same reason. The new
mutant 8 holds ``u_reset_sync.cfg_enable`` at 1. That register delays the rise
of the acknowledge enable (``cfg_sync2 & core_enable_in_cfg``) by one
register-clock cycle, so the mutant opens the register port one cycle earlier.
It is left as a survivor, because everything that it changes at the ports is
allowed by sections 7.1 and 8.1 of the Crummock-CWR interface specification.

After a core reset that lasts over a core clock edge, ``core_enable`` is
cleared while ``rst_n`` is low and rises again 18 core cycles after the
release, and two more register-clock edges bring it into the register clock.
The core clears its acknowledge level at the second core edge after the
assertion, and the register clock's synchronizer drops it at most two
register-clock edges later. No acknowledge of the cut access is then left when either
version opens the port, and the mutant only lets the acknowledge of the access
repeated after the release out one register-clock cycle earlier.

A pulse of ``rst_n`` that ends before the next core edge leaves
``core_enable`` high for the rest of that cycle, since it is now cleared
synchronously. A register-clock edge in that window makes
``core_enable_in_cfg`` high for exactly one cycle during the core reset, and
``cfg_enable`` is what keeps the port closed then. With the mutant the port
opens for that cycle. An acknowledge of the cut access still in the
synchronizer is taken by the register port at the edge that closes the port
again, so ``cfg_ack`` stays low. The port then sees ``cfg_req`` still high and
starts the access anew, and the core performs it once more after the release.

Only the cycle of ``cfg_ack`` after a core reset and ``cfg_rdata`` in the
acknowledge cycle of a write differ at the ports. Section 8.1 asks that
``cfg_ack`` stay low while the core is in reset and that the held access be
performed after the release, again if it was performed before. The bound of
12 cycles in section 7.1 can't apply to an access held over a reset, and
``cfg_rdata`` is defined for reads only. Every register write can be repeated
without effect, so the extra performance leaves the same state. A check that
catches the mutant would need a rule that the specification does not give,
such as the exact cycle of the first acknowledge after a core reset or the
read data of a write, so the bench was not changed.

This was confirmed by simulating the block with and without the mutant, apart
from the bench. Each made 3,000 accesses, alternately a write and a read of
``RBA_SHADOW[1]``, each cut by a core reset pulse of 300 ps or 3 ns placed in
50 ps steps over the first 75 ns of the access. Neither version acknowledged
while the core was in reset, and every read returned the same data in both.
The results are listed below.

======================================================  ==========
Accesses, against the original                          Count
======================================================  ==========
Acknowledged in the same cycle                          1,400
Acknowledged one register-clock cycle earlier           1,586
Acknowledged three cycles later (300 ps pulses only)    14
Writes whose ``cfg_rdata`` held the written value       7
Longest access, original and mutant                     12 and 13
======================================================  ==========

The resets run's one-cycle core reset lasts over a core edge, so it never
reaches the second case. A pulse shorter than a core cycle would reach it, but
could only be checked against the rules above, which the mutant keeps.

The mutant run on the new synchronizer with this bench is compared below with
the run on the same RTL with the bench before these changes.

===============================  ===============  ===============
Figure                           Before           After
===============================  ===============  ===============
Mutants caught, all              27 of 30         28 of 30
Mutants caught, control          19 of 20         20 of 20
Survivors                        8, 10, 27, 105   8, 10
rtl_simulation_s, top            not recorded     36.5
===============================  ===============  ===============

::

   PASS  bench        16 of 16 items passed, 457 s
   PASS  mutants      2 of 2 items passed, 1331 s
           note: survivor 8 (all): rtl/cwr_reset_sync.sv:129: u_reset_sync.cfg_enable stuck at 1
           note: survivor 10 (all): rtl/cwr_packer_align.sv:90: u_packer3.u_cw.command_complete
           inverted in 'here[g] & command_complete', in the logic of u_packer3.u_align.spills

The coverage runs were not repeated on the new synchronizer, since the bench
did not change.

