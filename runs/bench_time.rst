Bench run time
==============

The bench's twelve runs took 35.7 to 42.2 s together (``rtl_simulation_s`` of
``signoff run signoff/mso_top.toml --only bench -j 8`` on an idle machine),
against the 40 s asked for. Five waits lasted a frame longer than their checks
need (freerun after the acquisition, source_loss before link B stops,
reset_lanes before the reset of link B and before the full-rate lines, errors
before the two missed line periods), and the sources encoded every symbol and
searched the whole injection list for it. With those waits ending in the first
frame that serves and the codes and each line's injections taken once, the
same command gave 27.3 s next to a 35.7 s run of the old bench. The figures
stay at 960 pairs a kilocycle and 7 clocks, and the mutants and coverage at
both levels are as at the release run, with the same survivors.
