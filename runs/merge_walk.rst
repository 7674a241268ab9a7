Merge walk at one chained chunk a cycle
=======================================

The requirements have the merge compare the resolved state against the four candidate starts of
the next held chunk and select its end state in one cycle per chained chunk. The walk in
``rtl/rxe_gap.sv`` took about six cycles for each held chunk whose chosen pass kept no records,
and one more for each record sent: it waited for the slot's gap-table row, read the end state,
sent the records and only then looked for the next slot.

``make ci-walk-rate`` runs ``test=walk`` in a wrapper testbench that watches the ports of
``rxe_gap`` and times chains of N held chunks whose passes have ended and kept no records. Its
limit is N + 4 cycles: the request register, the search for the slot at the expected sequence,
and two cycles for the first gap-table read. On the old RTL it read 6 N + 4.

The walk is now pipelined. While it compares R against the four candidate starts of the slot at E,
it already sorts the flow's slots against that slot's end, so the next slot is known in the next
cycle, and it reads the chosen candidate's gap-table row in the same cycle as the compare, so the
end state comes back as the next R one cycle later. Committed records drain behind the walk, one a
cycle, from a 16-entry queue of slot and candidate. The queue cannot overflow, since a slot is
queued only once, and it empties before the flow-table write or a rescan starts, so each flow's
records keep their order. A close of the flow empties it.

=====================  ===========  ===========
Chain length N         Before       After
=====================  ===========  ===========
1                      10           5
2                      16           6
4                      28           8
8                      52           12
16                     100          20
=====================  ===========  ===========

The figures are cycles from the walk request to its end (``make ci-walk-rate`` before and after
the change). ``make ci-walk-rate-selftest`` fails the check on rescanned chains, and on the old
rate without its pending row.

Not covered: chains whose passes kept records are bound by one record a cycle and two cycles a
record row, which no check measures. A close arriving during a walk and a stale slot found by the
walk after a commit are reached by ``test=rules_walk`` (``runs/interface_checks.rst``). The walk
restarting after its flow-table write is not reached by any run. The Murphi gap
model already allows the walk to move on with records queued, and was not run again.
