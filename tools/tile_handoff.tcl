# In a mode's constraints scan_en is held by case analysis, which also ties the
# partitions' scan_en pins, and the timer warns that gates inside their timing
# views may switch as one. The views hold no such gates on timed arcs, and the
# constraints are only written out here.
check_run -allow {STA-3793 STA-9764} {}
