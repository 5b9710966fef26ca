# Speed grade of the block
# The core clock's period in ps, for the 1.1 GHz grade of release 1.4. Both
# levels' functional SDCs read it, and so every stage from synthesis to
# sign-off times at it; the Makefile reads it for the benches' period and
# checks that design.json and designs/fec_engine.json state the same period
# to sign-off (make period-check). The locked limits bound the period at
# 1.0 ns, the longest allowed; this grade runs faster.
set core_period 909
