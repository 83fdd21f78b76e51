# Judge hold count on arrangement two

## Failure

`make judge-routed-grid` stopped at FF in both modes on the routed trunk of
arrangement two, before trim (release clone, trunk at `d7f9350`):

```
judge error: hold violations found (208) disagree with sta's count
```

## Cause

A copy of `judge/timing.tcl` was run on the same routed top in test mode at
FF, printing every hold endpoint that the judge counted with its path slack
and its pin's own worst slack. All 208 had a negative slack, and three of
them lay within a hundredth of a ps of zero:

```
u_fec0/core.survivor[0].ram.genblk1.genblk1.ram128x64.slice[0].ram/wd_in[13] -0.009104
u_fft4/core.g_stage[1].stage.g_sram.line.g_macro[0].ram/wd_in[25] -0.003886
u_fft5/core.g_stage[1].stage.g_sram.line.g_macro[0].ram/wd_in[25] -0.000333
```

sta's `endpoint_violation_count` compares each slack with zero through its
fuzzy comparison, which takes any value within 1e-15 s of zero as zero. The
last endpoint, at -3.3e-16 s, is a violation to a plain `< 0` and not to
sta. That is the one endpoint between 208 and 207.

## Fix

The judge now counts a slack as violating when it is at most -0.001 ps
(`slack_violates` in `judge/checks.tcl`), for the endpoint list, the
cross-partition counts and the port counts alike, and still refuses a count
that differs from sta's (`check_violation_count`). The judge's bad-input
tests check the rule at -3.37, -0.001, -0.000333, 0 and 0.25 ps, and that a
count of 208 against sta's 207 stops the judge with its message. Both tests
fail on the code before the fix.

## Result

The fixed judge on the same routed top, run from a fresh process:

| Mode and corner | Skew (ps) | Bar (ps) | Other hold at FF |
|---|---|---|---|
| func SS | 27.23 | 43.98 | |
| func FF | 16.63 | 32.46 | 207 |
| test SS | 27.23 | 43.99 | |
| test FF | 16.63 | 32.46 | 207 |

Structure and level spreads are met (3.15% on clk_func, 0.06% on clk_div2),
with the verdict met. These are the before-trim figures that the second
release had taken from the judge's partial records, now from a passing judge.
