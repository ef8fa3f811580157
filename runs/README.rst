.. ============================================================================
.. README.rst : table of layout and sign-off runs
.. ============================================================================

========
Runs
========

The runs that decided something are listed below, oldest first. Slack is at
SS in ``func`` (setup) and at FF (hold), from the flow's own timing unless the
stage is sign-off. Overflow is global-route overflow and DRC is the router's
violation count.

======================== ============ ======== ======== ======== ======== ===== ==========
Run                      Stage        WNS ps   TNS ps   Hold ps  Overflow DRC   Cells
======================== ============ ======== ======== ======== ======== ===== ==========
partition, first place   placement    +41.3    0        n/a      n/a      n/a   17,838
top, first place         placement    -28.0    -62      n/a      n/a      n/a   n/a
partition, build/        placement    +55.5    0        -6.0     n/a      n/a   19,980
partition, build/        routed       +30.5    0        +6.3     0        0     22,040
partition, sign-off      whole run    +20.1    0        +8.1     0        0     22,058
partition, 28 chains     routed       +21.0    0        +9.0     0        0     21,710
partition, sign-off      whole run    +29.0    0        +8.1     0        0     21,760
top, logic region        placement    +17.9    0        n/a      n/a      n/a   35,565
top, logic region        route eco    -31.8    -33      +8.1     0        842   47,727
top, sign-off            whole run    -1.6     -2       +8.1     0        0     47,731
top, reset crossing      synthesis    +2.0     0        n/a      n/a      n/a   28,937
top, slew margin         detailed     -176.9   -1,281   +8.8     0        879   48,065
top, mouth capacity cut  detailed     -43.4    -159     +8.8     0        988   46,111
top, routed repair       route eco    -82.2    -376     +8.7     0        842   48,126
top, east scan ports     detailed     -68.9    -173     +8.0     0        871   46,777
top, notch obstruction   route eco    -142.5   -1,018   +8.8     0        0     53,028
top, grid v1 (wide M7)   route eco    -206.9   -2,199   +8.2     0        842   52,063
top, grid v2             global route -54.5    -357     +8.3     0        n/a   49,305
partition, release 1.0   whole run    +29.0    0        +8.1     0        0     21,760
top, release 1.0         route eco    +2.2     0        +8.6     0        15    46,292
top, release 1.0         whole run    -1.7     -2       +6.9     0        30    46,296
top, read-data chain     global route +19.6    0        +9.5     0        n/a   47,333
top, read-data chain     route eco    +9.0     0        +10.1    0        842   47,492
partition, release 1.1   whole run    +29.0    0        +8.1     0        0     21,760
top, release 1.1         whole run    +18.5    0        +9.9     0        0     47,496
top, entry in the grid   route eco    +3.1     0        +8.9     0        842   46,856
top, stages kept         placement    -160.8   -7,410   n/a      n/a      n/a   36,669
top, entry after place   route eco    +30.3    0        +9.2     0        842   47,338
top, entry after place   timing, ir   +34.5    0        +9.1     0        n/a   47,338
partition, release 1.2   whole run    +29.0    0        +8.1     0        0     21,760
top, release 1.2         whole run    +34.5    0        +9.1     0        0     47,342
partition, byte stream   whole run    +12.9    0        +3.6     0        0     25,983
top, middle straps, M8   route eco    +17.2    0        +8.2     0        842   45,740
top, middle straps, M8   timing, ir   +26.7    0        +7.9     0        n/a   45,745
top, LVT clock tree      route eco    +17.1    0        +9.8     0        842   45,420
top, LVT clock tree      timing, ir   +11.6    0        +7.0     0        n/a   45,429
partition, release 1.3   whole run    +12.9    0        +3.6     0        0     25,983
top, release 1.3         whole run    +11.6    0        +7.0     0        0     45,429
partition, 53 x 50       whole run    +37.8    0        +3.5     0        0     25,421
top, logic of 28 units   global route -514.8   -55,911  +4.8     0        n/a   48,186
top, logic of 31 units   route eco    +21.3    0        +11.1    0        842   43,927
partition, 53 x 49       route eco    +3.3     0        +8.7     0        0     25,351
partition, setup margin  whole run    +27.8    0        +3.6     0        0     25,515
top, one-track pairs     whole run    +25.1    0        +10.6    0        0     44,336
partition, spare cells   whole run    +27.8    0        +6.0     0        0     25,574
top, spare cells         whole run    +24.0    0        +6.0     0        0     47,801
top, metal-only change   eco route    n/a      n/a      n/a      n/a      842   47,807
partition, store, RVT    routed       +14.7    0        +9.1     0        0     41,752
top, store, first L      route eco    +15.6    0        +9.0     0        0     47,872
top, LVT partition tree  route eco    +16.6    0        +9.2     0        0     43,572
partition, release 1.7   whole run    +28.0    0        +7.0     0        0     41,502
top, release 1.7         whole run    +20.8    0        +8.4     0        0     44,456
======================== ============ ======== ======== ======== ======== ===== ==========

The records in this folder give the cause and fix of each decisive run:
reserved tracks taken by a second M6 grid, a supply via overhanging a strap
end, the SRAM clock leaf, the top's channel overflow, the partition's scan
chain count, the top-logic region, and the top's first route. Records 8 to 14
give the top's grid and static drop, its slew after detailed routing, the
flat timing reference and the east scan ports, the reset crossing, the notch
port markers, the surviving mutants and bench time, and the top's cell count.
Every detailed route before the notch obstruction counts 842 notch markers in
its DRC column; the rest are real, and the route repair stage clears them.
Record 15 is release 1.0 (commit ``8cdd291``), and record 16 merges the
table read data along the channels, which cleared the south channel's mouth.
Record 17 is release 1.1 (commit ``0259ad4``), whose top fails only the
static drop of the sign-off command. Record 18 strengthens the grid's entry
at the partitions' pin middles, which brings that drop under the top's share.
Record 19 is release 1.2 (commit ``7252ab0``), signed off at both levels. The
top's DRC count is the router's own, of which all 842 markers lie between
the notch ports and the notch (record 7). Record 20 stores each group's
bytes as one stream across codeword ends (review case P1), gives the
profile-change figures of release 1.2's RTL and the new one, keeps the
frozen partition outline, and adds middle straps and wider M8 straps to the
top's grid for the partitions' higher current, and the top's clock tree
becomes LVT for the insertion through the hierarchy. Record 21 is release 1.3
(commit ``f3198ae``), signed off at both levels after a first build at commit
``ad8aec4`` failed that insertion. Record 22 lowers the ingress depth to 16,
derives both outlines again (a 53 x 49 unit partition and a 265 x 112 unit
L), draws the top's M7 straps over the partitions as one-track pairs, and
probes mutants 90 and 96. Record 23 is release 1.4 (commit ``e364379``),
signed off at the partition and open at the top on its die area goal.
Record 24 is release 1.5 (commit ``7316119``), which adds the spare cells;
its top failed the record check and the project's layer report. Record 25
is the metal-only change that adds ``CHANNEL_ENABLE`` on release 1.5's base.
Record 26 is release 1.7 (commit ``e59688a``), which adds each partition's
shared descriptor store and the register port's sampled enable and lays
both levels out again; both are open only on their die area goals.
Sign-off excerpts are in
``signoff/`` here, and ``signoff.csv`` holds the recorded figures.
