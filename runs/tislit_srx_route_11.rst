tislit_srx route_11: the top on partition route_9, stopped in detailed routing
=============================================================================

route_11 is the top on the views of partition route_9 before its clock leaf split, built by ``make signoff`` in a
clean clone at b621e72 (top stages from 06:11 UTC on 2026-12-27). Against route_10 it changes two things: the
ECO stage reads no named swap list (11d563e), and the shift hold stage allows 14 ps in place of 6 ps between its
own reading and flat timing at the top registers fed from the partitions' core outputs (af55165), because
route_10's flat timing read -4.1 ps of hold at FF in shift at ``u_units/beat_data[138]``.

What ran
--------

Every stage up to global routing and its hold stage ran. Their figures follow route_10's closely::

   route_10: partition cores: 388 endpoints under 21.0 ps without the credit   hold repair added 599 cells
   route_11: partition cores: 456 endpoints under 29.0 ps without the credit   hold repair added 736 cells
   route_10: hold repair on the global routes added 7470 cells
   route_11: hold repair on the global routes added 7397 cells

Detailed routing started at 07:06 UTC and was at 912 violations, 30% into its fourth pass (route_10: 43 at the
end of that pass), when the kernel's out-of-memory killer ended it at 07:55 (exit 137). A partition ECO run of
about 20 GB in another clone was routing beside it, and the top's router held about 27 GB, on a machine of
48 GB. The run was not restarted: the partition's clock leaf split changed its views, so the top has to be laid
out again on them in any case.

Not measured
------------

Nothing after global routing: no extracted timing, no ``signoff`` run and no flat timing, so the shift hold
allowance is untried and route_10's slew miss at ``u_units/_6108_/B`` is neither confirmed nor cleared.

Lesson for the next build: a top detailed route (about 27 GB) and any other router run do not fit side by side.
