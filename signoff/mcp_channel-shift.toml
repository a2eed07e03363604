# the partition in shift mode for its IR drop: the random-pattern shift run, with each memory idle at 0.2 mW
include = "signoff/mcp_channel.toml"

[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram_256x128 = 0.2
macro_mw.fakeram7_64x256 = 0.2
macro_mw.fakeregfile_64x64 = 0.2
