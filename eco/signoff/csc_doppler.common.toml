include = ["signoff/csc_modes.toml", "signoff/csc_doppler_record.common.toml"]

[decks]
extra_rules = false

# Runs beyond the twelve that eco/doppler/design.json may list. Coverage and
# mutants play them, the bench check and a release run do not.
[[extra_bench]]
top = "csc_tb"
files = ["build/doppler/src/tb/csc_tb_pkg.sv", "build/doppler/src/tb/csc_tb_ahb.sv", "build/doppler/src/tb/csc_tb_source.sv", "build/doppler/src/tb/csc_tb_syn.sv", "build/doppler/src/tb/csc_tb_dop.sv", "build/doppler/src/tb/csc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=parallel_lane +cases=build/doppler/src/tests/cases", "+test=seed_change +cases=build/doppler/src/tests/cases", "+test=rounding_edge +cases=build/doppler/src/tests/cases"]
