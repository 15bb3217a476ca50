# lachute_slice sign-off configuration
include = "signoff/lachute_slice.limits.toml"
design = "designs/lachute_slice.json"

[files]
synth = "build/lachute_slice/1_synth.v"
odb = "build/lachute_slice/6_final.odb"
gds = "build/lachute_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lachute_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lachute_slice.shift.sdc"]

# slice boundary: the top drives and samples every pin from a spine register,
# so the slice keeps 45% of the period and the top 55%
[[timing.port]]
name = "*"
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the top's memories, simulated where the testbench instantiates the slice
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# IR feed points
# The top feeds the slice only where its M7 straps, 10 um apart, cross the
# slice's M6 straps (every 1.8 um), so the drop along M6 between them counts
# here. The points are those of u_slice16 (R0).
[power]
sources.VDD = [
  ["M6", 2.792, 1.977], ["M6", 12.792, 1.977], ["M6", 22.792, 1.977], ["M6", 32.792, 1.977], ["M6", 42.792, 1.977], ["M6", 52.792, 1.977],
  ["M6", 62.792, 1.977], ["M6", 72.792, 1.977], ["M6", 82.792, 1.977], ["M6", 92.792, 1.977], ["M6", 102.792, 1.977], ["M6", 112.792, 1.977],
  ["M6", 2.792, 3.777], ["M6", 12.792, 3.777], ["M6", 22.792, 3.777], ["M6", 32.792, 3.777], ["M6", 42.792, 3.777], ["M6", 52.792, 3.777],
  ["M6", 62.792, 3.777], ["M6", 72.792, 3.777], ["M6", 82.792, 3.777], ["M6", 92.792, 3.777], ["M6", 102.792, 3.777], ["M6", 112.792, 3.777],
  ["M6", 2.792, 5.577], ["M6", 12.792, 5.577], ["M6", 22.792, 5.577], ["M6", 32.792, 5.577], ["M6", 42.792, 5.577], ["M6", 52.792, 5.577],
  ["M6", 62.792, 5.577], ["M6", 72.792, 5.577], ["M6", 82.792, 5.577], ["M6", 92.792, 5.577], ["M6", 102.792, 5.577], ["M6", 112.792, 5.577],
  ["M6", 2.792, 7.377], ["M6", 12.792, 7.377], ["M6", 22.792, 7.377], ["M6", 32.792, 7.377], ["M6", 42.792, 7.377], ["M6", 52.792, 7.377],
  ["M6", 62.792, 7.377], ["M6", 72.792, 7.377], ["M6", 82.792, 7.377], ["M6", 92.792, 7.377], ["M6", 102.792, 7.377], ["M6", 112.792, 7.377],
  ["M6", 2.792, 9.177], ["M6", 12.792, 9.177], ["M6", 22.792, 9.177], ["M6", 32.792, 9.177], ["M6", 42.792, 9.177], ["M6", 52.792, 9.177],
  ["M6", 62.792, 9.177], ["M6", 72.792, 9.177], ["M6", 82.792, 9.177], ["M6", 92.792, 9.177], ["M6", 102.792, 9.177], ["M6", 112.792, 9.177],
  ["M6", 2.792, 10.977], ["M6", 12.792, 10.977], ["M6", 22.792, 10.977], ["M6", 32.792, 10.977], ["M6", 42.792, 10.977], ["M6", 52.792, 10.977],
  ["M6", 62.792, 10.977], ["M6", 72.792, 10.977], ["M6", 82.792, 10.977], ["M6", 92.792, 10.977], ["M6", 102.792, 10.977], ["M6", 112.792, 10.977],
  ["M6", 2.792, 12.777], ["M6", 12.792, 12.777], ["M6", 22.792, 12.777], ["M6", 32.792, 12.777], ["M6", 42.792, 12.777], ["M6", 52.792, 12.777],
  ["M6", 62.792, 12.777], ["M6", 72.792, 12.777], ["M6", 82.792, 12.777], ["M6", 92.792, 12.777], ["M6", 102.792, 12.777], ["M6", 112.792, 12.777],
  ["M6", 2.792, 14.577], ["M6", 12.792, 14.577], ["M6", 22.792, 14.577], ["M6", 32.792, 14.577], ["M6", 42.792, 14.577], ["M6", 52.792, 14.577],
  ["M6", 62.792, 14.577], ["M6", 72.792, 14.577], ["M6", 82.792, 14.577], ["M6", 92.792, 14.577], ["M6", 102.792, 14.577], ["M6", 112.792, 14.577],
  ["M6", 2.792, 16.377], ["M6", 12.792, 16.377], ["M6", 22.792, 16.377], ["M6", 32.792, 16.377], ["M6", 42.792, 16.377], ["M6", 52.792, 16.377],
  ["M6", 62.792, 16.377], ["M6", 72.792, 16.377], ["M6", 82.792, 16.377], ["M6", 92.792, 16.377], ["M6", 102.792, 16.377], ["M6", 112.792, 16.377],
  ["M6", 2.792, 18.177], ["M6", 12.792, 18.177], ["M6", 22.792, 18.177], ["M6", 32.792, 18.177], ["M6", 42.792, 18.177], ["M6", 52.792, 18.177],
  ["M6", 62.792, 18.177], ["M6", 72.792, 18.177], ["M6", 82.792, 18.177], ["M6", 92.792, 18.177], ["M6", 102.792, 18.177], ["M6", 112.792, 18.177],
  ["M6", 2.792, 19.977], ["M6", 12.792, 19.977], ["M6", 22.792, 19.977], ["M6", 32.792, 19.977], ["M6", 42.792, 19.977], ["M6", 52.792, 19.977],
  ["M6", 62.792, 19.977], ["M6", 72.792, 19.977], ["M6", 82.792, 19.977], ["M6", 92.792, 19.977], ["M6", 102.792, 19.977], ["M6", 112.792, 19.977],
  ["M6", 2.792, 21.777], ["M6", 12.792, 21.777], ["M6", 22.792, 21.777], ["M6", 32.792, 21.777], ["M6", 42.792, 21.777], ["M6", 52.792, 21.777],
  ["M6", 62.792, 21.777], ["M6", 72.792, 21.777], ["M6", 82.792, 21.777], ["M6", 92.792, 21.777], ["M6", 102.792, 21.777], ["M6", 112.792, 21.777],
  ["M6", 2.792, 23.577], ["M6", 12.792, 23.577], ["M6", 22.792, 23.577], ["M6", 32.792, 23.577], ["M6", 42.792, 23.577], ["M6", 52.792, 23.577],
  ["M6", 62.792, 23.577], ["M6", 72.792, 23.577], ["M6", 82.792, 23.577], ["M6", 92.792, 23.577], ["M6", 102.792, 23.577], ["M6", 112.792, 23.577],
  ["M6", 2.792, 25.377], ["M6", 12.792, 25.377], ["M6", 22.792, 25.377], ["M6", 32.792, 25.377], ["M6", 42.792, 25.377], ["M6", 52.792, 25.377],
  ["M6", 62.792, 25.377], ["M6", 72.792, 25.377], ["M6", 82.792, 25.377], ["M6", 92.792, 25.377], ["M6", 102.792, 25.377], ["M6", 112.792, 25.377],
  ["M6", 2.792, 27.177], ["M6", 12.792, 27.177], ["M6", 22.792, 27.177], ["M6", 32.792, 27.177], ["M6", 42.792, 27.177], ["M6", 52.792, 27.177],
  ["M6", 62.792, 27.177], ["M6", 72.792, 27.177], ["M6", 82.792, 27.177], ["M6", 92.792, 27.177], ["M6", 102.792, 27.177], ["M6", 112.792, 27.177],
  ["M6", 2.792, 28.977], ["M6", 12.792, 28.977], ["M6", 22.792, 28.977], ["M6", 32.792, 28.977], ["M6", 42.792, 28.977], ["M6", 52.792, 28.977],
  ["M6", 62.792, 28.977], ["M6", 72.792, 28.977], ["M6", 82.792, 28.977], ["M6", 92.792, 28.977], ["M6", 102.792, 28.977], ["M6", 112.792, 28.977],
  ["M6", 2.792, 30.777], ["M6", 12.792, 30.777], ["M6", 22.792, 30.777], ["M6", 32.792, 30.777], ["M6", 42.792, 30.777], ["M6", 52.792, 30.777],
  ["M6", 62.792, 30.777], ["M6", 72.792, 30.777], ["M6", 82.792, 30.777], ["M6", 92.792, 30.777], ["M6", 102.792, 30.777], ["M6", 112.792, 30.777],
  ["M6", 2.792, 32.577], ["M6", 12.792, 32.577], ["M6", 22.792, 32.577], ["M6", 32.792, 32.577], ["M6", 42.792, 32.577], ["M6", 52.792, 32.577],
  ["M6", 62.792, 32.577], ["M6", 72.792, 32.577], ["M6", 82.792, 32.577], ["M6", 92.792, 32.577], ["M6", 102.792, 32.577], ["M6", 112.792, 32.577],
  ["M6", 2.792, 34.377], ["M6", 12.792, 34.377], ["M6", 22.792, 34.377], ["M6", 32.792, 34.377], ["M6", 42.792, 34.377], ["M6", 52.792, 34.377],
  ["M6", 62.792, 34.377], ["M6", 72.792, 34.377], ["M6", 82.792, 34.377], ["M6", 92.792, 34.377], ["M6", 102.792, 34.377], ["M6", 112.792, 34.377],
  ["M6", 2.792, 36.177], ["M6", 12.792, 36.177], ["M6", 22.792, 36.177], ["M6", 32.792, 36.177], ["M6", 42.792, 36.177], ["M6", 52.792, 36.177],
  ["M6", 62.792, 36.177], ["M6", 72.792, 36.177], ["M6", 82.792, 36.177], ["M6", 92.792, 36.177], ["M6", 102.792, 36.177], ["M6", 112.792, 36.177],
  ["M6", 2.792, 37.977], ["M6", 12.792, 37.977], ["M6", 22.792, 37.977], ["M6", 32.792, 37.977], ["M6", 42.792, 37.977], ["M6", 52.792, 37.977],
  ["M6", 62.792, 37.977], ["M6", 72.792, 37.977], ["M6", 82.792, 37.977], ["M6", 92.792, 37.977], ["M6", 102.792, 37.977], ["M6", 112.792, 37.977],
  ["M6", 2.792, 39.777], ["M6", 12.792, 39.777], ["M6", 22.792, 39.777], ["M6", 32.792, 39.777], ["M6", 42.792, 39.777], ["M6", 52.792, 39.777],
  ["M6", 62.792, 39.777], ["M6", 72.792, 39.777], ["M6", 82.792, 39.777], ["M6", 92.792, 39.777], ["M6", 102.792, 39.777], ["M6", 112.792, 39.777],
  ["M6", 2.792, 41.577], ["M6", 12.792, 41.577], ["M6", 22.792, 41.577], ["M6", 32.792, 41.577], ["M6", 42.792, 41.577], ["M6", 52.792, 41.577],
  ["M6", 62.792, 41.577], ["M6", 72.792, 41.577], ["M6", 82.792, 41.577], ["M6", 92.792, 41.577], ["M6", 102.792, 41.577], ["M6", 112.792, 41.577],
  ["M6", 2.792, 43.377], ["M6", 12.792, 43.377], ["M6", 22.792, 43.377], ["M6", 32.792, 43.377], ["M6", 42.792, 43.377], ["M6", 52.792, 43.377],
  ["M6", 62.792, 43.377], ["M6", 72.792, 43.377], ["M6", 82.792, 43.377], ["M6", 92.792, 43.377], ["M6", 102.792, 43.377], ["M6", 112.792, 43.377],
  ["M6", 2.792, 45.177], ["M6", 12.792, 45.177], ["M6", 22.792, 45.177], ["M6", 32.792, 45.177], ["M6", 42.792, 45.177], ["M6", 52.792, 45.177],
  ["M6", 62.792, 45.177], ["M6", 72.792, 45.177], ["M6", 82.792, 45.177], ["M6", 92.792, 45.177], ["M6", 102.792, 45.177], ["M6", 112.792, 45.177],
  ["M6", 2.792, 46.977], ["M6", 12.792, 46.977], ["M6", 22.792, 46.977], ["M6", 32.792, 46.977], ["M6", 42.792, 46.977], ["M6", 52.792, 46.977],
  ["M6", 62.792, 46.977], ["M6", 72.792, 46.977], ["M6", 82.792, 46.977], ["M6", 92.792, 46.977], ["M6", 102.792, 46.977], ["M6", 112.792, 46.977],
  ["M6", 2.792, 48.777], ["M6", 12.792, 48.777], ["M6", 22.792, 48.777], ["M6", 32.792, 48.777], ["M6", 42.792, 48.777], ["M6", 52.792, 48.777],
  ["M6", 62.792, 48.777], ["M6", 72.792, 48.777], ["M6", 82.792, 48.777], ["M6", 92.792, 48.777], ["M6", 102.792, 48.777], ["M6", 112.792, 48.777],
  ["M6", 2.792, 50.577], ["M6", 12.792, 50.577], ["M6", 22.792, 50.577], ["M6", 32.792, 50.577], ["M6", 42.792, 50.577], ["M6", 52.792, 50.577],
  ["M6", 62.792, 50.577], ["M6", 72.792, 50.577], ["M6", 82.792, 50.577], ["M6", 92.792, 50.577], ["M6", 102.792, 50.577], ["M6", 112.792, 50.577],
  ["M6", 2.792, 52.377], ["M6", 12.792, 52.377], ["M6", 22.792, 52.377], ["M6", 32.792, 52.377], ["M6", 42.792, 52.377], ["M6", 52.792, 52.377],
  ["M6", 62.792, 52.377], ["M6", 72.792, 52.377], ["M6", 82.792, 52.377], ["M6", 92.792, 52.377], ["M6", 102.792, 52.377], ["M6", 112.792, 52.377],
  ["M6", 2.792, 54.177], ["M6", 12.792, 54.177], ["M6", 22.792, 54.177], ["M6", 32.792, 54.177], ["M6", 42.792, 54.177], ["M6", 52.792, 54.177],
  ["M6", 62.792, 54.177], ["M6", 72.792, 54.177], ["M6", 82.792, 54.177], ["M6", 92.792, 54.177], ["M6", 102.792, 54.177], ["M6", 112.792, 54.177],
]
sources.VSS = [
  ["M6", 1.928, 1.593], ["M6", 11.928, 1.593], ["M6", 21.928, 1.593], ["M6", 31.928, 1.593], ["M6", 41.928, 1.593], ["M6", 51.928, 1.593],
  ["M6", 61.928, 1.593], ["M6", 71.928, 1.593], ["M6", 81.928, 1.593], ["M6", 91.928, 1.593], ["M6", 101.928, 1.593], ["M6", 111.928, 1.593],
  ["M6", 1.928, 3.393], ["M6", 11.928, 3.393], ["M6", 21.928, 3.393], ["M6", 31.928, 3.393], ["M6", 41.928, 3.393], ["M6", 51.928, 3.393],
  ["M6", 61.928, 3.393], ["M6", 71.928, 3.393], ["M6", 81.928, 3.393], ["M6", 91.928, 3.393], ["M6", 101.928, 3.393], ["M6", 111.928, 3.393],
  ["M6", 1.928, 5.193], ["M6", 11.928, 5.193], ["M6", 21.928, 5.193], ["M6", 31.928, 5.193], ["M6", 41.928, 5.193], ["M6", 51.928, 5.193],
  ["M6", 61.928, 5.193], ["M6", 71.928, 5.193], ["M6", 81.928, 5.193], ["M6", 91.928, 5.193], ["M6", 101.928, 5.193], ["M6", 111.928, 5.193],
  ["M6", 1.928, 6.993], ["M6", 11.928, 6.993], ["M6", 21.928, 6.993], ["M6", 31.928, 6.993], ["M6", 41.928, 6.993], ["M6", 51.928, 6.993],
  ["M6", 61.928, 6.993], ["M6", 71.928, 6.993], ["M6", 81.928, 6.993], ["M6", 91.928, 6.993], ["M6", 101.928, 6.993], ["M6", 111.928, 6.993],
  ["M6", 1.928, 8.793], ["M6", 11.928, 8.793], ["M6", 21.928, 8.793], ["M6", 31.928, 8.793], ["M6", 41.928, 8.793], ["M6", 51.928, 8.793],
  ["M6", 61.928, 8.793], ["M6", 71.928, 8.793], ["M6", 81.928, 8.793], ["M6", 91.928, 8.793], ["M6", 101.928, 8.793], ["M6", 111.928, 8.793],
  ["M6", 1.928, 10.593], ["M6", 11.928, 10.593], ["M6", 21.928, 10.593], ["M6", 31.928, 10.593], ["M6", 41.928, 10.593], ["M6", 51.928, 10.593],
  ["M6", 61.928, 10.593], ["M6", 71.928, 10.593], ["M6", 81.928, 10.593], ["M6", 91.928, 10.593], ["M6", 101.928, 10.593], ["M6", 111.928, 10.593],
  ["M6", 1.928, 12.393], ["M6", 11.928, 12.393], ["M6", 21.928, 12.393], ["M6", 31.928, 12.393], ["M6", 41.928, 12.393], ["M6", 51.928, 12.393],
  ["M6", 61.928, 12.393], ["M6", 71.928, 12.393], ["M6", 81.928, 12.393], ["M6", 91.928, 12.393], ["M6", 101.928, 12.393], ["M6", 111.928, 12.393],
  ["M6", 1.928, 14.193], ["M6", 11.928, 14.193], ["M6", 21.928, 14.193], ["M6", 31.928, 14.193], ["M6", 41.928, 14.193], ["M6", 51.928, 14.193],
  ["M6", 61.928, 14.193], ["M6", 71.928, 14.193], ["M6", 81.928, 14.193], ["M6", 91.928, 14.193], ["M6", 101.928, 14.193], ["M6", 111.928, 14.193],
  ["M6", 1.928, 15.993], ["M6", 11.928, 15.993], ["M6", 21.928, 15.993], ["M6", 31.928, 15.993], ["M6", 41.928, 15.993], ["M6", 51.928, 15.993],
  ["M6", 61.928, 15.993], ["M6", 71.928, 15.993], ["M6", 81.928, 15.993], ["M6", 91.928, 15.993], ["M6", 101.928, 15.993], ["M6", 111.928, 15.993],
  ["M6", 1.928, 17.793], ["M6", 11.928, 17.793], ["M6", 21.928, 17.793], ["M6", 31.928, 17.793], ["M6", 41.928, 17.793], ["M6", 51.928, 17.793],
  ["M6", 61.928, 17.793], ["M6", 71.928, 17.793], ["M6", 81.928, 17.793], ["M6", 91.928, 17.793], ["M6", 101.928, 17.793], ["M6", 111.928, 17.793],
  ["M6", 1.928, 19.593], ["M6", 11.928, 19.593], ["M6", 21.928, 19.593], ["M6", 31.928, 19.593], ["M6", 41.928, 19.593], ["M6", 51.928, 19.593],
  ["M6", 61.928, 19.593], ["M6", 71.928, 19.593], ["M6", 81.928, 19.593], ["M6", 91.928, 19.593], ["M6", 101.928, 19.593], ["M6", 111.928, 19.593],
  ["M6", 1.928, 21.393], ["M6", 11.928, 21.393], ["M6", 21.928, 21.393], ["M6", 31.928, 21.393], ["M6", 41.928, 21.393], ["M6", 51.928, 21.393],
  ["M6", 61.928, 21.393], ["M6", 71.928, 21.393], ["M6", 81.928, 21.393], ["M6", 91.928, 21.393], ["M6", 101.928, 21.393], ["M6", 111.928, 21.393],
  ["M6", 1.928, 23.193], ["M6", 11.928, 23.193], ["M6", 21.928, 23.193], ["M6", 31.928, 23.193], ["M6", 41.928, 23.193], ["M6", 51.928, 23.193],
  ["M6", 61.928, 23.193], ["M6", 71.928, 23.193], ["M6", 81.928, 23.193], ["M6", 91.928, 23.193], ["M6", 101.928, 23.193], ["M6", 111.928, 23.193],
  ["M6", 1.928, 24.993], ["M6", 11.928, 24.993], ["M6", 21.928, 24.993], ["M6", 31.928, 24.993], ["M6", 41.928, 24.993], ["M6", 51.928, 24.993],
  ["M6", 61.928, 24.993], ["M6", 71.928, 24.993], ["M6", 81.928, 24.993], ["M6", 91.928, 24.993], ["M6", 101.928, 24.993], ["M6", 111.928, 24.993],
  ["M6", 1.928, 26.793], ["M6", 11.928, 26.793], ["M6", 21.928, 26.793], ["M6", 31.928, 26.793], ["M6", 41.928, 26.793], ["M6", 51.928, 26.793],
  ["M6", 61.928, 26.793], ["M6", 71.928, 26.793], ["M6", 81.928, 26.793], ["M6", 91.928, 26.793], ["M6", 101.928, 26.793], ["M6", 111.928, 26.793],
  ["M6", 1.928, 28.593], ["M6", 11.928, 28.593], ["M6", 21.928, 28.593], ["M6", 31.928, 28.593], ["M6", 41.928, 28.593], ["M6", 51.928, 28.593],
  ["M6", 61.928, 28.593], ["M6", 71.928, 28.593], ["M6", 81.928, 28.593], ["M6", 91.928, 28.593], ["M6", 101.928, 28.593], ["M6", 111.928, 28.593],
  ["M6", 1.928, 30.393], ["M6", 11.928, 30.393], ["M6", 21.928, 30.393], ["M6", 31.928, 30.393], ["M6", 41.928, 30.393], ["M6", 51.928, 30.393],
  ["M6", 61.928, 30.393], ["M6", 71.928, 30.393], ["M6", 81.928, 30.393], ["M6", 91.928, 30.393], ["M6", 101.928, 30.393], ["M6", 111.928, 30.393],
  ["M6", 1.928, 32.193], ["M6", 11.928, 32.193], ["M6", 21.928, 32.193], ["M6", 31.928, 32.193], ["M6", 41.928, 32.193], ["M6", 51.928, 32.193],
  ["M6", 61.928, 32.193], ["M6", 71.928, 32.193], ["M6", 81.928, 32.193], ["M6", 91.928, 32.193], ["M6", 101.928, 32.193], ["M6", 111.928, 32.193],
  ["M6", 1.928, 33.993], ["M6", 11.928, 33.993], ["M6", 21.928, 33.993], ["M6", 31.928, 33.993], ["M6", 41.928, 33.993], ["M6", 51.928, 33.993],
  ["M6", 61.928, 33.993], ["M6", 71.928, 33.993], ["M6", 81.928, 33.993], ["M6", 91.928, 33.993], ["M6", 101.928, 33.993], ["M6", 111.928, 33.993],
  ["M6", 1.928, 35.793], ["M6", 11.928, 35.793], ["M6", 21.928, 35.793], ["M6", 31.928, 35.793], ["M6", 41.928, 35.793], ["M6", 51.928, 35.793],
  ["M6", 61.928, 35.793], ["M6", 71.928, 35.793], ["M6", 81.928, 35.793], ["M6", 91.928, 35.793], ["M6", 101.928, 35.793], ["M6", 111.928, 35.793],
  ["M6", 1.928, 37.593], ["M6", 11.928, 37.593], ["M6", 21.928, 37.593], ["M6", 31.928, 37.593], ["M6", 41.928, 37.593], ["M6", 51.928, 37.593],
  ["M6", 61.928, 37.593], ["M6", 71.928, 37.593], ["M6", 81.928, 37.593], ["M6", 91.928, 37.593], ["M6", 101.928, 37.593], ["M6", 111.928, 37.593],
  ["M6", 1.928, 39.393], ["M6", 11.928, 39.393], ["M6", 21.928, 39.393], ["M6", 31.928, 39.393], ["M6", 41.928, 39.393], ["M6", 51.928, 39.393],
  ["M6", 61.928, 39.393], ["M6", 71.928, 39.393], ["M6", 81.928, 39.393], ["M6", 91.928, 39.393], ["M6", 101.928, 39.393], ["M6", 111.928, 39.393],
  ["M6", 1.928, 41.193], ["M6", 11.928, 41.193], ["M6", 21.928, 41.193], ["M6", 31.928, 41.193], ["M6", 41.928, 41.193], ["M6", 51.928, 41.193],
  ["M6", 61.928, 41.193], ["M6", 71.928, 41.193], ["M6", 81.928, 41.193], ["M6", 91.928, 41.193], ["M6", 101.928, 41.193], ["M6", 111.928, 41.193],
  ["M6", 1.928, 42.993], ["M6", 11.928, 42.993], ["M6", 21.928, 42.993], ["M6", 31.928, 42.993], ["M6", 41.928, 42.993], ["M6", 51.928, 42.993],
  ["M6", 61.928, 42.993], ["M6", 71.928, 42.993], ["M6", 81.928, 42.993], ["M6", 91.928, 42.993], ["M6", 101.928, 42.993], ["M6", 111.928, 42.993],
  ["M6", 1.928, 44.793], ["M6", 11.928, 44.793], ["M6", 21.928, 44.793], ["M6", 31.928, 44.793], ["M6", 41.928, 44.793], ["M6", 51.928, 44.793],
  ["M6", 61.928, 44.793], ["M6", 71.928, 44.793], ["M6", 81.928, 44.793], ["M6", 91.928, 44.793], ["M6", 101.928, 44.793], ["M6", 111.928, 44.793],
  ["M6", 1.928, 46.593], ["M6", 11.928, 46.593], ["M6", 21.928, 46.593], ["M6", 31.928, 46.593], ["M6", 41.928, 46.593], ["M6", 51.928, 46.593],
  ["M6", 61.928, 46.593], ["M6", 71.928, 46.593], ["M6", 81.928, 46.593], ["M6", 91.928, 46.593], ["M6", 101.928, 46.593], ["M6", 111.928, 46.593],
  ["M6", 1.928, 48.393], ["M6", 11.928, 48.393], ["M6", 21.928, 48.393], ["M6", 31.928, 48.393], ["M6", 41.928, 48.393], ["M6", 51.928, 48.393],
  ["M6", 61.928, 48.393], ["M6", 71.928, 48.393], ["M6", 81.928, 48.393], ["M6", 91.928, 48.393], ["M6", 101.928, 48.393], ["M6", 111.928, 48.393],
  ["M6", 1.928, 50.193], ["M6", 11.928, 50.193], ["M6", 21.928, 50.193], ["M6", 31.928, 50.193], ["M6", 41.928, 50.193], ["M6", 51.928, 50.193],
  ["M6", 61.928, 50.193], ["M6", 71.928, 50.193], ["M6", 81.928, 50.193], ["M6", 91.928, 50.193], ["M6", 101.928, 50.193], ["M6", 111.928, 50.193],
  ["M6", 1.928, 51.993], ["M6", 11.928, 51.993], ["M6", 21.928, 51.993], ["M6", 31.928, 51.993], ["M6", 41.928, 51.993], ["M6", 51.928, 51.993],
  ["M6", 61.928, 51.993], ["M6", 71.928, 51.993], ["M6", 81.928, 51.993], ["M6", 91.928, 51.993], ["M6", 101.928, 51.993], ["M6", 111.928, 51.993],
  ["M6", 1.928, 53.793], ["M6", 11.928, 53.793], ["M6", 21.928, 53.793], ["M6", 31.928, 53.793], ["M6", 41.928, 53.793], ["M6", 51.928, 53.793],
  ["M6", 61.928, 53.793], ["M6", 71.928, 53.793], ["M6", 81.928, 53.793], ["M6", 91.928, 53.793], ["M6", 101.928, 53.793], ["M6", 111.928, 53.793],
  ["M6", 1.928, 55.593], ["M6", 11.928, 55.593], ["M6", 21.928, 55.593], ["M6", 31.928, 55.593], ["M6", 41.928, 55.593], ["M6", 51.928, 55.593],
  ["M6", 61.928, 55.593], ["M6", 71.928, 55.593], ["M6", 81.928, 55.593], ["M6", 91.928, 55.593], ["M6", 101.928, 55.593], ["M6", 111.928, 55.593],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# the top's saturation bench, with the rest of the RTL ahead of it
[[extra_bench]]
top = "lachute_tb"
files = [
  "rtl/lachute_pkg.sv", "rtl/lachute_hash_pkg.sv", "rtl/lachute_keypath_pkg.sv", "rtl/clock_gate.sv",
  "rtl/lachute.sv", "rtl/lachute_config_cdc.sv", "rtl/lachute_epoch.sv", "rtl/lachute_fanout.sv",
  "rtl/lachute_intake.sv", "rtl/lachute_keypath.sv", "rtl/lachute_list.sv",
  "rtl/lachute_list_engine.sv", "rtl/lachute_list_insert.sv", "rtl/lachute_list_merge.sv",
  "rtl/lachute_list_stash.sv", "rtl/lachute_lookup.sv", "rtl/lachute_regfile.sv", "rtl/lachute_report_out.sv",
  "rtl/lachute_report_stream.sv", "rtl/lachute_request_filter.sv", "rtl/lachute_request_queue.sv",
  "rtl/lachute_reset.sv",
  "rtl/lachute_ring_node.sv", "rtl/lachute_split.sv", "rtl/lachute_status.sv", "rtl/list_ram_256x128.sv", "rtl/queue_ram_256x64.sv",
  "rtl/sync_cell.sv", "rtl/table_ram_256x32.sv", "rtl/table_ram_256x64.sv",
  "tb/lachute_tb_pkg.sv", "tb/lachute_tb.sv",
]
plusargs = ["+test=saturation"]
