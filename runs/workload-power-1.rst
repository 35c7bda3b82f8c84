workload-power-1: sustained workload power, first attempt
=========================================================

``make workload-power`` simulates the bench on the routed netlists of both
levels with a trace over each run's window, and then reports power at TT from
that activity in OpenROAD. It also runs the virus window, to compare the
method with sign-off's figures.

It did not give a figure. On the routed netlists the sustained run failed the
bench after 251 cycles: STATUS read 0 right after the start, and ``csr_ack``
came one cycle early or late ("csr_ack in the cycle a request was first
presented"). The bench drives its inputs at the clock edges, and in the
netlist the clocks reach the registers through buffers, so registers took new
values a cycle early. A shell that delays every input but the clocks by 50 ps
did not cure it in a second run, which failed the same way. The cause is not
found yet. Sign-off's own netlist simulation (``gatesim``) passes on the same
netlists, so the netlists are not in doubt. The fault lies in this script's
simulation set-up.

The script's self-test passes: it fails on a trace without value changes and
on a trace that names no pin.
