# Trim's run time

Trim took 917 to 1461 s on the full-size chips of the second release, nearly
all of it in applying the delta and the detailed reroute. Each step of the
reroute was timed on the reduced chip and on a copy of a routed arrangement
two, rerouted from the same routed database and refit delta before and
after each change. The machine was shared with full-size runs, so single
wall times vary by about 10%.

## Where the time went

Legalization, filler removal and placement, guiding and wire removal took
under 2 s each, even at full size. The detailed router took the rest. Its
setup (pin access, guides, track assignment) took 8 s on the reduced chip
and 23 s on arrangement two. Each of its first two rounds covers every tile
that the touched nets' guides cross and cost about as much as a round of the
stock route of the whole chip, 3 min on arrangement two. Almost all of a
round is the setup of its tiles (64 ms on average for each of 3761 tiles on
the reduced chip, against 2 ms of routing), not the routing of the 14 to 25
touched nets. The stock schedule runs the second round whenever one
violation is left, and the first round left 9, 27 and 175 in the three cases
measured.

## Changes kept

1. The fillers stay out of the router and are placed after the reroute, as
   the stock flow fills after routing (61,336 fillers on the reduced chip,
   186,391 on arrangement two). The reduced chip's judged figures did not
   change to the hundredth of a ps. On arrangement two the router's
   processor time fell by about 2 min.
2. The test chips' flows give trim the trunk stage's cores. The router gave
   the same database byte for byte on 3 and 6 threads, and arrangement two's
   reroute took 196 s on 6 threads against 352 s on 3.
3. Trim's log gives the time of every step of the reroute, and the router
   logs its phases.

## Tried and not kept

- Driving the router one round at a time (`-single_step_dr`) and repairing
  only along the guides of the nets in violation skipped the second round
  on the reduced chip, whose apply step fell from 104 to 50 s. Above about
  100 violations this router's guided repair opens every tile of the chip
  (14 min and 8 GB with 175), so the stock second round must still run
  there, and arrangement two gained little from it (358 s against 431 s on
  3 threads, most of it from the fillers). The option is a development flag
  that OpenROAD leaves out of its help, so the flow does not use it.
- First-round tiles of 14 and 21 gcells left 88 and 55 violations on
  arrangement two where 7 left 175, which saved the second round, but they
  cut 51 and 68 um of the refit's final-stage detours against 38 um with the
  stock tiles. The stock tiles were kept.

## Result

The trunk build and its trim together at `2f423d4`, from `make trunk`,
`make trunk-grid` and `make trunk-mixed` run side by side with
`TRUNK_CORES=4`, beside a release run hardening its partitions:

| Arrangement | Build (s) | Trim (s) | Together (s) | Second release's trim (s) |
|---|---|---|---|---|
| One | 152 | 335 | 487 | 67 (trunk kept as routed) |
| Two | 110 | 416 | 526 | 917 |
| Three | 280 | 448 | 728 | |

All three are within the twenty-minute aim. The judged figures of
arrangements one and two equal those of the tool before these changes to
the hundredth of a ps.
