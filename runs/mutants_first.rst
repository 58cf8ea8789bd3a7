================================
First mutant runs of the benches
================================

The scheduler's figures are superseded by ``runs/signoff_second.rst``,
section 3, since the clock gate of its queue macros changed its mutant draw,
and the coverage of section 4 by the whole sign-off runs of that record. The
channel's and the top's results below still stand.

1. Setting
==========

``signoff run signoff/LEVEL.toml --only mutants -j 8`` draws 30 mutants over
all modules of a level and 20 more in its control logic, and runs the level's
bench on each. The bar is 26 of 30 and 14 of 20. The runs below were made at
commit ``d64c4ef`` in a clean checkout, as CI makes them.

2. A netlist read that differed from the RTL
============================================

The first try on the scheduler stopped before any mutant: with no mutant on,
every run failed on the RTL as the mutant check reads it, for example "table
read of index 401 channel 0: 0000, expected 914a". A copy of the bench with a
print in the macro model showed the cause. In ``mmc_sched_table`` the field
merge ``merged[16*field +: 16] = wdata`` was written back into the simulated
netlist as a part-select at a negative offset, which the simulator reads as
zero, so remap fields 1 to 3 were lost on every table write. The merge now
uses a constant part-select for each field, selected by ``field``. The
scheduler bench then passed on the netlist as read, and the RTL is unchanged
in function.

3. Results
==========

The results are listed below.

==============  ==================  ==================  ==========  ==============================
Level           All modules         Control logic       Time        Verdict
==============  ==================  ==================  ==========  ==============================
``mmc_chan``    26 of 30            16 of 20            165 s       pass
``mmc_sched``   27 of 30            19 of 20            93 s        pass
``mmc_top``     21 of 30            17 of 20            656 s       miss (bar 26)
``mmc_top``     26 of 30            18 of 20            680 s       pass, after the new runs below
==============  ==================  ==================  ==========  ==============================

The channel reached 26 once ``test_mode`` was held at 0 beside ``scan_en`` in
the functional comparison, since a clock gate's test enable only matters in
scan. The one survivor of that kind was then set aside by the check. Before,
the channel stood at 25.

The channel's eight other survivors show at no port, by the following
reasons. Two are reset values that the design overwrites before use: the
encoder resets into its flush state, which forces ``skip`` to 0 in its first
cycle, and the solver rewrites its whole locator ring before the first solve,
so the stale ``delta`` meets only the always-zero last correction slot. Two
force a page-buffer macro's chip enable on in idle cycles: the write enable is
unchanged, and every user takes read data exactly two cycles after its own
access. A property check of the whole channel with free inputs, a legal PHY
and an abstract decoder proved this for all four macros. Two are in the
program path and need room in the PHY queue during a refill bubble or an
encoder that refuses a byte: the PHY output stage takes one beat every two
cycles at most, so the queue is full whenever the program pushes, and bytes
reach the encoder no faster than it takes them; instrumented runs over eleven
PHY patterns saw neither case. The lost reset of the dropped-half flags is
always overwritten, since a half can only become ready through a drop, which
sets its flag, or through a claim, which clears it. The PHY die register
reloaded while a beat waits would need a command to complete with its read
beat still waiting, which only a PHY that ignores ``phyN_flush`` allows. A
check that a waiting beat stays unchanged was added to the flash model and was
seen to fail on an RTL copy that reloads the register, but it cannot reach this
mutant through a legal PHY. The property proofs of the last four did not
converge in 25 minutes each, so for them the evidence is the reasoning above
and simulation.

The top's survivors are mostly in the partitions, which the top bench tests
where they stand: a per-die queue read pointer (which needs several commands
queued on one die), a decode counter and a Chien search reset in a channel,
one BIST clear line, dropped-half playback, a collar compare, a bit of
``T_POLL``, a macro enable while idle, the table write data and the completion
of a dropped program. The top bench now queues two erases on every die before
playback, polls again at an interval with bit 4 set, holds one channel's PHY
after a core reset so that the stream must stop at the first word that needs a
third buffer half, names a live die in an unmapped field, and runs BIST with a
stuck cell in all 24 macros that is gone by a second pass, which must then
report no fault. The top then reached 26 of 30 and 18 of 20 (second run, -j 6,
on a loaded machine).

The top's four remaining survivors show at no port: a decode counter bit that
the design never needs (a half is claimed only when free, so the count never
passes 2), a lost reset of the Chien search's hit register (its stray fixes land
in a half that is rewritten before use), extra buffer reads while a dropped half
plays back or while a macro is idle (their data go nowhere), and table write
data loaded in more states (the scheduler reads it only with its request).

4. Not checked
==============

Coverage was measured only once, outside CI, on the partitions (99.1% of lines
and 98.6% of branches in the channel, 100% and 100% in the scheduler). The
top's mutant time, 656 s of the CI budget, falls as fewer mutants survive,
because each mutant runs only until a run fails.
