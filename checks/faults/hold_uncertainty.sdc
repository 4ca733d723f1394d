# Bad input of the flat pair check: 300 ps of hold uncertainty on every clock, more than any
# hold slack of the block, so its worst hold must come out negative
set_clock_uncertainty -hold 300 [all_clocks]
