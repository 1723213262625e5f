# a gap sends its peak_start while the previous gap's pass still runs
s/ \&\& !clear_busy \&\& !peak_busy;$/ \&\& !clear_busy;/
