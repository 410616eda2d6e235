Carrier loop on the +12 Hz station
==================================

The first whole-chip workload run on the RTL decoded stations 1 to 3 and the
retuned station, but station 0, whose carrier is 12 Hz off, never decoded::

    station 1: id 0x2d4e first good frame by sample 124947 (deadline 216000)
    station 2: id 0x3e51 first good frame by sample 167955 (deadline 216000)
    station 3: id 0x4f62 first good frame by sample 177171 (deadline 216000)
    BENCH FAIL station 0: no good frame by sample 216000 (LANE_STATUS 0x0003, CORR 0x00006a7c)

The lane was locked in timing and block, but its correction read about
23.6 Hz, twice the offset. The loop drove Im(C) to zero from whatever phase
the carrier had at the first service, so a start near a quarter turn swung
the NCO far past the offset while the equalizer's estimates were being
built. The reference model had shown the same failure and the same cure.

The loop now keeps the quarter turn nearest the carrier's phase at the first
tracked service and drives the phase to that quarter turn. The equalizer
absorbs the constant quarter turn with the rest of the channel::

    station 0: id 0x1c3b first good frame by sample 138249 (deadline 216000)
    station 0: carrier offset 12 Hz, loop correction 9094
    lane 0: station id 0x6a75 first good frame by sample 380937, 160896 after the retune
    FIGURE symbol_cycles 2698
    FIGURE samples_lost 0
    BENCH PASS

Two same-way votes before a timing move were tried in the same round. They
cost the retuned station its frame, so they were left out. The sync's unit
bench still sees one false one-sample move in its slip scenario with the new
loop, which stays open.
