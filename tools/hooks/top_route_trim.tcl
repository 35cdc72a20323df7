# laypnr: an extraction reaches the timer at once only with -for_timing
lappend trim_extraction -for_timing
