# Top-level sign-off

include = "signoff/rxe_top.limits.toml"
design = "design.json"

[files]
synth = "build/rxe_top/synth.v"
def = "build/rxe_top/final.def"
gds = "build/rxe_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top.shift.sdc"]

# Power
# The feed points are the bumps' 16 um pads where each rail's M9 straps cross
# under them. The lines between the markers are generated from the top's
# floorplan by flow/scripts/power_sources.py (make power-sources).
[power]
# begin generated feed points
sources.VDD = [["M9", 21.000, 17.000], ["M9", 21.000, 25.000], ["M9", 21.000, 33.000], ["M9", 29.000, 17.000], ["M9", 29.000, 25.000], ["M9", 29.000, 33.000], ["M9", 21.000, 67.000], ["M9", 21.000, 75.000], ["M9", 21.000, 83.000], ["M9", 29.000, 67.000], ["M9", 29.000, 75.000], ["M9", 29.000, 83.000], ["M9", 21.000, 117.000], ["M9", 21.000, 125.000], ["M9", 21.000, 133.000], ["M9", 29.000, 117.000], ["M9", 29.000, 125.000], ["M9", 29.000, 133.000], ["M9", 21.000, 167.000], ["M9", 21.000, 175.000], ["M9", 21.000, 183.000], ["M9", 29.000, 167.000], ["M9", 29.000, 175.000], ["M9", 29.000, 183.000], ["M9", 21.000, 217.000], ["M9", 21.000, 225.000], ["M9", 21.000, 233.000], ["M9", 29.000, 217.000], ["M9", 29.000, 225.000], ["M9", 29.000, 233.000], ["M9", 21.000, 267.000], ["M9", 21.000, 275.000], ["M9", 21.000, 283.000], ["M9", 29.000, 267.000], ["M9", 29.000, 275.000], ["M9", 29.000, 283.000], ["M9", 21.000, 317.000], ["M9", 21.000, 325.000], ["M9", 21.000, 333.000], ["M9", 29.000, 317.000], ["M9", 29.000, 325.000], ["M9", 29.000, 333.000], ["M9", 21.000, 367.000], ["M9", 21.000, 375.000], ["M9", 21.000, 383.000], ["M9", 29.000, 367.000], ["M9", 29.000, 375.000], ["M9", 29.000, 383.000], ["M9", 71.000, 17.000], ["M9", 71.000, 25.000], ["M9", 71.000, 33.000], ["M9", 79.000, 17.000], ["M9", 79.000, 25.000], ["M9", 79.000, 33.000], ["M9", 71.000, 67.000], ["M9", 71.000, 75.000], ["M9", 71.000, 83.000], ["M9", 79.000, 67.000], ["M9", 79.000, 75.000], ["M9", 79.000, 83.000], ["M9", 71.000, 117.000], ["M9", 71.000, 125.000], ["M9", 71.000, 133.000], ["M9", 79.000, 117.000], ["M9", 79.000, 125.000], ["M9", 79.000, 133.000], ["M9", 71.000, 167.000], ["M9", 71.000, 175.000], ["M9", 71.000, 183.000], ["M9", 79.000, 167.000], ["M9", 79.000, 175.000], ["M9", 79.000, 183.000], ["M9", 71.000, 217.000], ["M9", 71.000, 225.000], ["M9", 71.000, 233.000], ["M9", 79.000, 217.000], ["M9", 79.000, 225.000], ["M9", 79.000, 233.000], ["M9", 71.000, 267.000], ["M9", 71.000, 275.000], ["M9", 71.000, 283.000], ["M9", 79.000, 267.000], ["M9", 79.000, 275.000], ["M9", 79.000, 283.000], ["M9", 71.000, 317.000], ["M9", 71.000, 325.000], ["M9", 71.000, 333.000], ["M9", 79.000, 317.000], ["M9", 79.000, 325.000], ["M9", 79.000, 333.000], ["M9", 71.000, 367.000], ["M9", 71.000, 375.000], ["M9", 71.000, 383.000], ["M9", 79.000, 367.000], ["M9", 79.000, 375.000], ["M9", 79.000, 383.000], ["M9", 121.000, 17.000], ["M9", 121.000, 25.000], ["M9", 121.000, 33.000], ["M9", 129.000, 17.000], ["M9", 129.000, 25.000], ["M9", 129.000, 33.000], ["M9", 121.000, 67.000], ["M9", 121.000, 75.000], ["M9", 121.000, 83.000], ["M9", 129.000, 67.000], ["M9", 129.000, 75.000], ["M9", 129.000, 83.000], ["M9", 121.000, 117.000], ["M9", 121.000, 125.000], ["M9", 121.000, 133.000], ["M9", 129.000, 117.000], ["M9", 129.000, 125.000], ["M9", 129.000, 133.000], ["M9", 121.000, 167.000], ["M9", 121.000, 175.000], ["M9", 121.000, 183.000], ["M9", 129.000, 167.000], ["M9", 129.000, 175.000], ["M9", 129.000, 183.000], ["M9", 121.000, 217.000], ["M9", 121.000, 225.000], ["M9", 121.000, 233.000], ["M9", 129.000, 217.000], ["M9", 129.000, 225.000], ["M9", 129.000, 233.000], ["M9", 121.000, 267.000], ["M9", 121.000, 275.000], ["M9", 121.000, 283.000], ["M9", 129.000, 267.000], ["M9", 129.000, 275.000], ["M9", 129.000, 283.000], ["M9", 121.000, 317.000], ["M9", 121.000, 325.000], ["M9", 121.000, 333.000], ["M9", 129.000, 317.000], ["M9", 129.000, 325.000], ["M9", 129.000, 333.000], ["M9", 121.000, 367.000], ["M9", 121.000, 375.000], ["M9", 121.000, 383.000], ["M9", 129.000, 367.000], ["M9", 129.000, 375.000], ["M9", 129.000, 383.000], ["M9", 171.000, 17.000], ["M9", 171.000, 25.000], ["M9", 171.000, 33.000], ["M9", 179.000, 17.000], ["M9", 179.000, 25.000], ["M9", 179.000, 33.000], ["M9", 171.000, 67.000], ["M9", 171.000, 75.000], ["M9", 171.000, 83.000], ["M9", 179.000, 67.000], ["M9", 179.000, 75.000], ["M9", 179.000, 83.000], ["M9", 171.000, 117.000], ["M9", 171.000, 125.000], ["M9", 171.000, 133.000], ["M9", 179.000, 117.000], ["M9", 179.000, 125.000], ["M9", 179.000, 133.000], ["M9", 171.000, 167.000], ["M9", 171.000, 175.000], ["M9", 171.000, 183.000], ["M9", 179.000, 167.000], ["M9", 179.000, 175.000], ["M9", 179.000, 183.000], ["M9", 171.000, 217.000], ["M9", 171.000, 225.000], ["M9", 171.000, 233.000], ["M9", 179.000, 217.000], ["M9", 179.000, 225.000], ["M9", 179.000, 233.000], ["M9", 171.000, 267.000], ["M9", 171.000, 275.000], ["M9", 171.000, 283.000], ["M9", 179.000, 267.000], ["M9", 179.000, 275.000], ["M9", 179.000, 283.000], ["M9", 171.000, 317.000], ["M9", 171.000, 325.000], ["M9", 171.000, 333.000], ["M9", 179.000, 317.000], ["M9", 179.000, 325.000], ["M9", 179.000, 333.000], ["M9", 171.000, 367.000], ["M9", 171.000, 375.000], ["M9", 171.000, 383.000], ["M9", 179.000, 367.000], ["M9", 179.000, 375.000], ["M9", 179.000, 383.000], ["M9", 221.000, 17.000], ["M9", 221.000, 25.000], ["M9", 221.000, 33.000], ["M9", 229.000, 17.000], ["M9", 229.000, 25.000], ["M9", 229.000, 33.000], ["M9", 221.000, 67.000], ["M9", 221.000, 75.000], ["M9", 221.000, 83.000], ["M9", 229.000, 67.000], ["M9", 229.000, 75.000], ["M9", 229.000, 83.000], ["M9", 221.000, 117.000], ["M9", 221.000, 125.000], ["M9", 221.000, 133.000], ["M9", 229.000, 117.000], ["M9", 229.000, 125.000], ["M9", 229.000, 133.000], ["M9", 221.000, 167.000], ["M9", 221.000, 175.000], ["M9", 221.000, 183.000], ["M9", 229.000, 167.000], ["M9", 229.000, 175.000], ["M9", 229.000, 183.000], ["M9", 221.000, 217.000], ["M9", 221.000, 225.000], ["M9", 221.000, 233.000], ["M9", 229.000, 217.000], ["M9", 229.000, 225.000], ["M9", 229.000, 233.000], ["M9", 221.000, 267.000], ["M9", 221.000, 275.000], ["M9", 221.000, 283.000], ["M9", 229.000, 267.000], ["M9", 229.000, 275.000], ["M9", 229.000, 283.000], ["M9", 221.000, 317.000], ["M9", 221.000, 325.000], ["M9", 221.000, 333.000], ["M9", 229.000, 317.000], ["M9", 229.000, 325.000], ["M9", 229.000, 333.000], ["M9", 221.000, 367.000], ["M9", 221.000, 375.000], ["M9", 221.000, 383.000], ["M9", 229.000, 367.000], ["M9", 229.000, 375.000], ["M9", 229.000, 383.000], ["M9", 271.000, 17.000], ["M9", 271.000, 25.000], ["M9", 271.000, 33.000], ["M9", 279.000, 17.000], ["M9", 279.000, 25.000], ["M9", 279.000, 33.000], ["M9", 271.000, 67.000], ["M9", 271.000, 75.000], ["M9", 271.000, 83.000], ["M9", 279.000, 67.000], ["M9", 279.000, 75.000], ["M9", 279.000, 83.000], ["M9", 271.000, 117.000], ["M9", 271.000, 125.000], ["M9", 271.000, 133.000], ["M9", 279.000, 117.000], ["M9", 279.000, 125.000], ["M9", 279.000, 133.000], ["M9", 271.000, 167.000], ["M9", 271.000, 175.000], ["M9", 271.000, 183.000], ["M9", 279.000, 167.000], ["M9", 279.000, 175.000], ["M9", 279.000, 183.000], ["M9", 271.000, 217.000], ["M9", 271.000, 225.000], ["M9", 271.000, 233.000], ["M9", 279.000, 217.000], ["M9", 279.000, 225.000], ["M9", 279.000, 233.000], ["M9", 271.000, 267.000], ["M9", 271.000, 275.000], ["M9", 271.000, 283.000], ["M9", 279.000, 267.000], ["M9", 279.000, 275.000], ["M9", 279.000, 283.000], ["M9", 271.000, 317.000], ["M9", 271.000, 325.000], ["M9", 271.000, 333.000], ["M9", 279.000, 317.000], ["M9", 279.000, 325.000], ["M9", 279.000, 333.000], ["M9", 271.000, 367.000], ["M9", 271.000, 375.000], ["M9", 271.000, 383.000], ["M9", 279.000, 367.000], ["M9", 279.000, 375.000], ["M9", 279.000, 383.000], ["M9", 321.000, 17.000], ["M9", 321.000, 25.000], ["M9", 321.000, 33.000], ["M9", 329.000, 17.000], ["M9", 329.000, 25.000], ["M9", 329.000, 33.000], ["M9", 321.000, 67.000], ["M9", 321.000, 75.000], ["M9", 321.000, 83.000], ["M9", 329.000, 67.000], ["M9", 329.000, 75.000], ["M9", 329.000, 83.000], ["M9", 321.000, 117.000], ["M9", 321.000, 125.000], ["M9", 321.000, 133.000], ["M9", 329.000, 117.000], ["M9", 329.000, 125.000], ["M9", 329.000, 133.000], ["M9", 321.000, 167.000], ["M9", 321.000, 175.000], ["M9", 321.000, 183.000], ["M9", 329.000, 167.000], ["M9", 329.000, 175.000], ["M9", 329.000, 183.000], ["M9", 321.000, 217.000], ["M9", 321.000, 225.000], ["M9", 321.000, 233.000], ["M9", 329.000, 217.000], ["M9", 329.000, 225.000], ["M9", 329.000, 233.000], ["M9", 321.000, 267.000], ["M9", 321.000, 275.000], ["M9", 321.000, 283.000], ["M9", 329.000, 267.000], ["M9", 329.000, 275.000], ["M9", 329.000, 283.000], ["M9", 321.000, 317.000], ["M9", 321.000, 325.000], ["M9", 321.000, 333.000], ["M9", 329.000, 317.000], ["M9", 329.000, 325.000], ["M9", 329.000, 333.000], ["M9", 321.000, 367.000], ["M9", 321.000, 375.000], ["M9", 321.000, 383.000], ["M9", 329.000, 367.000], ["M9", 329.000, 375.000], ["M9", 329.000, 383.000], ["M9", 371.000, 17.000], ["M9", 371.000, 25.000], ["M9", 371.000, 33.000], ["M9", 379.000, 17.000], ["M9", 379.000, 25.000], ["M9", 379.000, 33.000], ["M9", 371.000, 67.000], ["M9", 371.000, 75.000], ["M9", 371.000, 83.000], ["M9", 379.000, 67.000], ["M9", 379.000, 75.000], ["M9", 379.000, 83.000], ["M9", 371.000, 117.000], ["M9", 371.000, 125.000], ["M9", 371.000, 133.000], ["M9", 379.000, 117.000], ["M9", 379.000, 125.000], ["M9", 379.000, 133.000], ["M9", 371.000, 167.000], ["M9", 371.000, 175.000], ["M9", 371.000, 183.000], ["M9", 379.000, 167.000], ["M9", 379.000, 175.000], ["M9", 379.000, 183.000], ["M9", 371.000, 217.000], ["M9", 371.000, 225.000], ["M9", 371.000, 233.000], ["M9", 379.000, 217.000], ["M9", 379.000, 225.000], ["M9", 379.000, 233.000], ["M9", 371.000, 267.000], ["M9", 371.000, 275.000], ["M9", 371.000, 283.000], ["M9", 379.000, 267.000], ["M9", 379.000, 275.000], ["M9", 379.000, 283.000], ["M9", 371.000, 317.000], ["M9", 371.000, 325.000], ["M9", 371.000, 333.000], ["M9", 379.000, 317.000], ["M9", 379.000, 325.000], ["M9", 379.000, 333.000], ["M9", 371.000, 367.000], ["M9", 371.000, 375.000], ["M9", 371.000, 383.000], ["M9", 379.000, 367.000], ["M9", 379.000, 375.000], ["M9", 379.000, 383.000], ["M9", 421.000, 17.000], ["M9", 421.000, 25.000], ["M9", 421.000, 33.000], ["M9", 429.000, 17.000], ["M9", 429.000, 25.000], ["M9", 429.000, 33.000], ["M9", 421.000, 67.000], ["M9", 421.000, 75.000], ["M9", 421.000, 83.000], ["M9", 429.000, 67.000], ["M9", 429.000, 75.000], ["M9", 429.000, 83.000], ["M9", 421.000, 117.000], ["M9", 421.000, 125.000], ["M9", 421.000, 133.000], ["M9", 429.000, 117.000], ["M9", 429.000, 125.000], ["M9", 429.000, 133.000], ["M9", 421.000, 167.000], ["M9", 421.000, 175.000], ["M9", 421.000, 183.000], ["M9", 429.000, 167.000], ["M9", 429.000, 175.000], ["M9", 429.000, 183.000], ["M9", 421.000, 217.000], ["M9", 421.000, 225.000], ["M9", 421.000, 233.000], ["M9", 429.000, 217.000], ["M9", 429.000, 225.000], ["M9", 429.000, 233.000], ["M9", 421.000, 267.000], ["M9", 421.000, 275.000], ["M9", 421.000, 283.000], ["M9", 429.000, 267.000], ["M9", 429.000, 275.000], ["M9", 429.000, 283.000], ["M9", 421.000, 317.000], ["M9", 421.000, 325.000], ["M9", 421.000, 333.000], ["M9", 429.000, 317.000], ["M9", 429.000, 325.000], ["M9", 429.000, 333.000], ["M9", 421.000, 367.000], ["M9", 421.000, 375.000], ["M9", 421.000, 383.000], ["M9", 429.000, 367.000], ["M9", 429.000, 375.000], ["M9", 429.000, 383.000], ["M9", 471.000, 17.000], ["M9", 471.000, 25.000], ["M9", 471.000, 33.000], ["M9", 479.000, 17.000], ["M9", 479.000, 25.000], ["M9", 479.000, 33.000], ["M9", 471.000, 67.000], ["M9", 471.000, 75.000], ["M9", 471.000, 83.000], ["M9", 479.000, 67.000], ["M9", 479.000, 75.000], ["M9", 479.000, 83.000], ["M9", 471.000, 117.000], ["M9", 471.000, 125.000], ["M9", 471.000, 133.000], ["M9", 479.000, 117.000], ["M9", 479.000, 125.000], ["M9", 479.000, 133.000], ["M9", 471.000, 167.000], ["M9", 471.000, 175.000], ["M9", 471.000, 183.000], ["M9", 479.000, 167.000], ["M9", 479.000, 175.000], ["M9", 479.000, 183.000], ["M9", 471.000, 217.000], ["M9", 471.000, 225.000], ["M9", 471.000, 233.000], ["M9", 479.000, 217.000], ["M9", 479.000, 225.000], ["M9", 479.000, 233.000], ["M9", 471.000, 267.000], ["M9", 471.000, 275.000], ["M9", 471.000, 283.000], ["M9", 479.000, 267.000], ["M9", 479.000, 275.000], ["M9", 479.000, 283.000], ["M9", 471.000, 317.000], ["M9", 471.000, 325.000], ["M9", 471.000, 333.000], ["M9", 479.000, 317.000], ["M9", 479.000, 325.000], ["M9", 479.000, 333.000], ["M9", 471.000, 367.000], ["M9", 471.000, 375.000], ["M9", 471.000, 383.000], ["M9", 479.000, 367.000], ["M9", 479.000, 375.000], ["M9", 479.000, 383.000], ["M9", 521.000, 17.000], ["M9", 521.000, 25.000], ["M9", 521.000, 33.000], ["M9", 529.000, 17.000], ["M9", 529.000, 25.000], ["M9", 529.000, 33.000], ["M9", 521.000, 67.000], ["M9", 521.000, 75.000], ["M9", 521.000, 83.000], ["M9", 529.000, 67.000], ["M9", 529.000, 75.000], ["M9", 529.000, 83.000], ["M9", 521.000, 117.000], ["M9", 521.000, 125.000], ["M9", 521.000, 133.000], ["M9", 529.000, 117.000], ["M9", 529.000, 125.000], ["M9", 529.000, 133.000], ["M9", 521.000, 167.000], ["M9", 521.000, 175.000], ["M9", 521.000, 183.000], ["M9", 529.000, 167.000], ["M9", 529.000, 175.000], ["M9", 529.000, 183.000], ["M9", 521.000, 217.000], ["M9", 521.000, 225.000], ["M9", 521.000, 233.000], ["M9", 529.000, 217.000], ["M9", 529.000, 225.000], ["M9", 529.000, 233.000], ["M9", 521.000, 267.000], ["M9", 521.000, 275.000], ["M9", 521.000, 283.000], ["M9", 529.000, 267.000], ["M9", 529.000, 275.000], ["M9", 529.000, 283.000], ["M9", 521.000, 317.000], ["M9", 521.000, 325.000], ["M9", 521.000, 333.000], ["M9", 529.000, 317.000], ["M9", 529.000, 325.000], ["M9", 529.000, 333.000], ["M9", 521.000, 367.000], ["M9", 521.000, 375.000], ["M9", 521.000, 383.000], ["M9", 529.000, 367.000], ["M9", 529.000, 375.000], ["M9", 529.000, 383.000], ["M9", 571.000, 17.000], ["M9", 571.000, 25.000], ["M9", 571.000, 33.000], ["M9", 579.000, 17.000], ["M9", 579.000, 25.000], ["M9", 579.000, 33.000], ["M9", 571.000, 67.000], ["M9", 571.000, 75.000], ["M9", 571.000, 83.000], ["M9", 579.000, 67.000], ["M9", 579.000, 75.000], ["M9", 579.000, 83.000], ["M9", 571.000, 117.000], ["M9", 571.000, 125.000], ["M9", 571.000, 133.000], ["M9", 579.000, 117.000], ["M9", 579.000, 125.000], ["M9", 579.000, 133.000], ["M9", 571.000, 167.000], ["M9", 571.000, 175.000], ["M9", 571.000, 183.000], ["M9", 579.000, 167.000], ["M9", 579.000, 175.000], ["M9", 579.000, 183.000], ["M9", 571.000, 217.000], ["M9", 571.000, 225.000], ["M9", 571.000, 233.000], ["M9", 579.000, 217.000], ["M9", 579.000, 225.000], ["M9", 579.000, 233.000], ["M9", 571.000, 267.000], ["M9", 571.000, 275.000], ["M9", 571.000, 283.000], ["M9", 579.000, 267.000], ["M9", 579.000, 275.000], ["M9", 579.000, 283.000], ["M9", 571.000, 317.000], ["M9", 571.000, 325.000], ["M9", 571.000, 333.000], ["M9", 579.000, 317.000], ["M9", 579.000, 325.000], ["M9", 579.000, 333.000], ["M9", 571.000, 367.000], ["M9", 571.000, 375.000], ["M9", 571.000, 383.000], ["M9", 579.000, 367.000], ["M9", 579.000, 375.000], ["M9", 579.000, 383.000], ["M9", 621.000, 17.000], ["M9", 621.000, 25.000], ["M9", 621.000, 33.000], ["M9", 629.000, 17.000], ["M9", 629.000, 25.000], ["M9", 629.000, 33.000], ["M9", 621.000, 67.000], ["M9", 621.000, 75.000], ["M9", 621.000, 83.000], ["M9", 629.000, 67.000], ["M9", 629.000, 75.000], ["M9", 629.000, 83.000], ["M9", 621.000, 117.000], ["M9", 621.000, 125.000], ["M9", 621.000, 133.000], ["M9", 629.000, 117.000], ["M9", 629.000, 125.000], ["M9", 629.000, 133.000], ["M9", 621.000, 167.000], ["M9", 621.000, 175.000], ["M9", 621.000, 183.000], ["M9", 629.000, 167.000], ["M9", 629.000, 175.000], ["M9", 629.000, 183.000], ["M9", 621.000, 217.000], ["M9", 621.000, 225.000], ["M9", 621.000, 233.000], ["M9", 629.000, 217.000], ["M9", 629.000, 225.000], ["M9", 629.000, 233.000], ["M9", 621.000, 267.000], ["M9", 621.000, 275.000], ["M9", 621.000, 283.000], ["M9", 629.000, 267.000], ["M9", 629.000, 275.000], ["M9", 629.000, 283.000], ["M9", 621.000, 317.000], ["M9", 621.000, 325.000], ["M9", 621.000, 333.000], ["M9", 629.000, 317.000], ["M9", 629.000, 325.000], ["M9", 629.000, 333.000], ["M9", 621.000, 367.000], ["M9", 621.000, 375.000], ["M9", 621.000, 383.000], ["M9", 629.000, 367.000], ["M9", 629.000, 375.000], ["M9", 629.000, 383.000], ["M9", 671.000, 17.000], ["M9", 671.000, 25.000], ["M9", 671.000, 33.000], ["M9", 679.000, 17.000], ["M9", 679.000, 25.000], ["M9", 679.000, 33.000], ["M9", 671.000, 67.000], ["M9", 671.000, 75.000], ["M9", 671.000, 83.000], ["M9", 679.000, 67.000], ["M9", 679.000, 75.000], ["M9", 679.000, 83.000], ["M9", 671.000, 117.000], ["M9", 671.000, 125.000], ["M9", 671.000, 133.000], ["M9", 679.000, 117.000], ["M9", 679.000, 125.000], ["M9", 679.000, 133.000], ["M9", 671.000, 167.000], ["M9", 671.000, 175.000], ["M9", 671.000, 183.000], ["M9", 679.000, 167.000], ["M9", 679.000, 175.000], ["M9", 679.000, 183.000], ["M9", 671.000, 217.000], ["M9", 671.000, 225.000], ["M9", 671.000, 233.000], ["M9", 679.000, 217.000], ["M9", 679.000, 225.000], ["M9", 679.000, 233.000], ["M9", 671.000, 267.000], ["M9", 671.000, 275.000], ["M9", 671.000, 283.000], ["M9", 679.000, 267.000], ["M9", 679.000, 275.000], ["M9", 679.000, 283.000], ["M9", 671.000, 317.000], ["M9", 671.000, 325.000], ["M9", 671.000, 333.000], ["M9", 679.000, 317.000], ["M9", 679.000, 325.000], ["M9", 679.000, 333.000], ["M9", 671.000, 367.000], ["M9", 671.000, 375.000], ["M9", 671.000, 383.000], ["M9", 679.000, 367.000], ["M9", 679.000, 375.000], ["M9", 679.000, 383.000], ["M9", 721.000, 17.000], ["M9", 721.000, 25.000], ["M9", 721.000, 33.000], ["M9", 729.000, 17.000], ["M9", 729.000, 25.000], ["M9", 729.000, 33.000], ["M9", 721.000, 67.000], ["M9", 721.000, 75.000], ["M9", 721.000, 83.000], ["M9", 729.000, 67.000], ["M9", 729.000, 75.000], ["M9", 729.000, 83.000], ["M9", 721.000, 117.000], ["M9", 721.000, 125.000], ["M9", 721.000, 133.000], ["M9", 729.000, 117.000], ["M9", 729.000, 125.000], ["M9", 729.000, 133.000], ["M9", 721.000, 167.000], ["M9", 721.000, 175.000], ["M9", 721.000, 183.000], ["M9", 729.000, 167.000], ["M9", 729.000, 175.000], ["M9", 729.000, 183.000], ["M9", 721.000, 217.000], ["M9", 721.000, 225.000], ["M9", 721.000, 233.000], ["M9", 729.000, 217.000], ["M9", 729.000, 225.000], ["M9", 729.000, 233.000], ["M9", 721.000, 267.000], ["M9", 721.000, 275.000], ["M9", 721.000, 283.000], ["M9", 729.000, 267.000], ["M9", 729.000, 275.000], ["M9", 729.000, 283.000], ["M9", 721.000, 317.000], ["M9", 721.000, 325.000], ["M9", 721.000, 333.000], ["M9", 729.000, 317.000], ["M9", 729.000, 325.000], ["M9", 729.000, 333.000], ["M9", 721.000, 367.000], ["M9", 721.000, 375.000], ["M9", 721.000, 383.000], ["M9", 729.000, 367.000], ["M9", 729.000, 375.000], ["M9", 729.000, 383.000]]
sources.VSS = [["M9", 46.000, 42.000], ["M9", 46.000, 50.000], ["M9", 46.000, 58.000], ["M9", 54.000, 42.000], ["M9", 54.000, 50.000], ["M9", 54.000, 58.000], ["M9", 46.000, 92.000], ["M9", 46.000, 100.000], ["M9", 46.000, 108.000], ["M9", 54.000, 92.000], ["M9", 54.000, 100.000], ["M9", 54.000, 108.000], ["M9", 46.000, 142.000], ["M9", 46.000, 150.000], ["M9", 46.000, 158.000], ["M9", 54.000, 142.000], ["M9", 54.000, 150.000], ["M9", 54.000, 158.000], ["M9", 46.000, 192.000], ["M9", 46.000, 200.000], ["M9", 46.000, 208.000], ["M9", 54.000, 192.000], ["M9", 54.000, 200.000], ["M9", 54.000, 208.000], ["M9", 46.000, 242.000], ["M9", 46.000, 250.000], ["M9", 46.000, 258.000], ["M9", 54.000, 242.000], ["M9", 54.000, 250.000], ["M9", 54.000, 258.000], ["M9", 46.000, 292.000], ["M9", 46.000, 300.000], ["M9", 46.000, 308.000], ["M9", 54.000, 292.000], ["M9", 54.000, 300.000], ["M9", 54.000, 308.000], ["M9", 46.000, 342.000], ["M9", 46.000, 350.000], ["M9", 46.000, 358.000], ["M9", 54.000, 342.000], ["M9", 54.000, 350.000], ["M9", 54.000, 358.000], ["M9", 96.000, 42.000], ["M9", 96.000, 50.000], ["M9", 96.000, 58.000], ["M9", 104.000, 42.000], ["M9", 104.000, 50.000], ["M9", 104.000, 58.000], ["M9", 96.000, 92.000], ["M9", 96.000, 100.000], ["M9", 96.000, 108.000], ["M9", 104.000, 92.000], ["M9", 104.000, 100.000], ["M9", 104.000, 108.000], ["M9", 96.000, 142.000], ["M9", 96.000, 150.000], ["M9", 96.000, 158.000], ["M9", 104.000, 142.000], ["M9", 104.000, 150.000], ["M9", 104.000, 158.000], ["M9", 96.000, 192.000], ["M9", 96.000, 200.000], ["M9", 96.000, 208.000], ["M9", 104.000, 192.000], ["M9", 104.000, 200.000], ["M9", 104.000, 208.000], ["M9", 96.000, 242.000], ["M9", 96.000, 250.000], ["M9", 96.000, 258.000], ["M9", 104.000, 242.000], ["M9", 104.000, 250.000], ["M9", 104.000, 258.000], ["M9", 96.000, 292.000], ["M9", 96.000, 300.000], ["M9", 96.000, 308.000], ["M9", 104.000, 292.000], ["M9", 104.000, 300.000], ["M9", 104.000, 308.000], ["M9", 96.000, 342.000], ["M9", 96.000, 350.000], ["M9", 96.000, 358.000], ["M9", 104.000, 342.000], ["M9", 104.000, 350.000], ["M9", 104.000, 358.000], ["M9", 146.000, 42.000], ["M9", 146.000, 50.000], ["M9", 146.000, 58.000], ["M9", 154.000, 42.000], ["M9", 154.000, 50.000], ["M9", 154.000, 58.000], ["M9", 146.000, 92.000], ["M9", 146.000, 100.000], ["M9", 146.000, 108.000], ["M9", 154.000, 92.000], ["M9", 154.000, 100.000], ["M9", 154.000, 108.000], ["M9", 146.000, 142.000], ["M9", 146.000, 150.000], ["M9", 146.000, 158.000], ["M9", 154.000, 142.000], ["M9", 154.000, 150.000], ["M9", 154.000, 158.000], ["M9", 146.000, 192.000], ["M9", 146.000, 200.000], ["M9", 146.000, 208.000], ["M9", 154.000, 192.000], ["M9", 154.000, 200.000], ["M9", 154.000, 208.000], ["M9", 146.000, 242.000], ["M9", 146.000, 250.000], ["M9", 146.000, 258.000], ["M9", 154.000, 242.000], ["M9", 154.000, 250.000], ["M9", 154.000, 258.000], ["M9", 146.000, 292.000], ["M9", 146.000, 300.000], ["M9", 146.000, 308.000], ["M9", 154.000, 292.000], ["M9", 154.000, 300.000], ["M9", 154.000, 308.000], ["M9", 146.000, 342.000], ["M9", 146.000, 350.000], ["M9", 146.000, 358.000], ["M9", 154.000, 342.000], ["M9", 154.000, 350.000], ["M9", 154.000, 358.000], ["M9", 196.000, 42.000], ["M9", 196.000, 50.000], ["M9", 196.000, 58.000], ["M9", 204.000, 42.000], ["M9", 204.000, 50.000], ["M9", 204.000, 58.000], ["M9", 196.000, 92.000], ["M9", 196.000, 100.000], ["M9", 196.000, 108.000], ["M9", 204.000, 92.000], ["M9", 204.000, 100.000], ["M9", 204.000, 108.000], ["M9", 196.000, 142.000], ["M9", 196.000, 150.000], ["M9", 196.000, 158.000], ["M9", 204.000, 142.000], ["M9", 204.000, 150.000], ["M9", 204.000, 158.000], ["M9", 196.000, 192.000], ["M9", 196.000, 200.000], ["M9", 196.000, 208.000], ["M9", 204.000, 192.000], ["M9", 204.000, 200.000], ["M9", 204.000, 208.000], ["M9", 196.000, 242.000], ["M9", 196.000, 250.000], ["M9", 196.000, 258.000], ["M9", 204.000, 242.000], ["M9", 204.000, 250.000], ["M9", 204.000, 258.000], ["M9", 196.000, 292.000], ["M9", 196.000, 300.000], ["M9", 196.000, 308.000], ["M9", 204.000, 292.000], ["M9", 204.000, 300.000], ["M9", 204.000, 308.000], ["M9", 196.000, 342.000], ["M9", 196.000, 350.000], ["M9", 196.000, 358.000], ["M9", 204.000, 342.000], ["M9", 204.000, 350.000], ["M9", 204.000, 358.000], ["M9", 246.000, 42.000], ["M9", 246.000, 50.000], ["M9", 246.000, 58.000], ["M9", 254.000, 42.000], ["M9", 254.000, 50.000], ["M9", 254.000, 58.000], ["M9", 246.000, 92.000], ["M9", 246.000, 100.000], ["M9", 246.000, 108.000], ["M9", 254.000, 92.000], ["M9", 254.000, 100.000], ["M9", 254.000, 108.000], ["M9", 246.000, 142.000], ["M9", 246.000, 150.000], ["M9", 246.000, 158.000], ["M9", 254.000, 142.000], ["M9", 254.000, 150.000], ["M9", 254.000, 158.000], ["M9", 246.000, 192.000], ["M9", 246.000, 200.000], ["M9", 246.000, 208.000], ["M9", 254.000, 192.000], ["M9", 254.000, 200.000], ["M9", 254.000, 208.000], ["M9", 246.000, 242.000], ["M9", 246.000, 250.000], ["M9", 246.000, 258.000], ["M9", 254.000, 242.000], ["M9", 254.000, 250.000], ["M9", 254.000, 258.000], ["M9", 246.000, 292.000], ["M9", 246.000, 300.000], ["M9", 246.000, 308.000], ["M9", 254.000, 292.000], ["M9", 254.000, 300.000], ["M9", 254.000, 308.000], ["M9", 246.000, 342.000], ["M9", 246.000, 350.000], ["M9", 246.000, 358.000], ["M9", 254.000, 342.000], ["M9", 254.000, 350.000], ["M9", 254.000, 358.000], ["M9", 296.000, 42.000], ["M9", 296.000, 50.000], ["M9", 296.000, 58.000], ["M9", 304.000, 42.000], ["M9", 304.000, 50.000], ["M9", 304.000, 58.000], ["M9", 296.000, 92.000], ["M9", 296.000, 100.000], ["M9", 296.000, 108.000], ["M9", 304.000, 92.000], ["M9", 304.000, 100.000], ["M9", 304.000, 108.000], ["M9", 296.000, 142.000], ["M9", 296.000, 150.000], ["M9", 296.000, 158.000], ["M9", 304.000, 142.000], ["M9", 304.000, 150.000], ["M9", 304.000, 158.000], ["M9", 296.000, 192.000], ["M9", 296.000, 200.000], ["M9", 296.000, 208.000], ["M9", 304.000, 192.000], ["M9", 304.000, 200.000], ["M9", 304.000, 208.000], ["M9", 296.000, 242.000], ["M9", 296.000, 250.000], ["M9", 296.000, 258.000], ["M9", 304.000, 242.000], ["M9", 304.000, 250.000], ["M9", 304.000, 258.000], ["M9", 296.000, 292.000], ["M9", 296.000, 300.000], ["M9", 296.000, 308.000], ["M9", 304.000, 292.000], ["M9", 304.000, 300.000], ["M9", 304.000, 308.000], ["M9", 296.000, 342.000], ["M9", 296.000, 350.000], ["M9", 296.000, 358.000], ["M9", 304.000, 342.000], ["M9", 304.000, 350.000], ["M9", 304.000, 358.000], ["M9", 346.000, 42.000], ["M9", 346.000, 50.000], ["M9", 346.000, 58.000], ["M9", 354.000, 42.000], ["M9", 354.000, 50.000], ["M9", 354.000, 58.000], ["M9", 346.000, 92.000], ["M9", 346.000, 100.000], ["M9", 346.000, 108.000], ["M9", 354.000, 92.000], ["M9", 354.000, 100.000], ["M9", 354.000, 108.000], ["M9", 346.000, 142.000], ["M9", 346.000, 150.000], ["M9", 346.000, 158.000], ["M9", 354.000, 142.000], ["M9", 354.000, 150.000], ["M9", 354.000, 158.000], ["M9", 346.000, 192.000], ["M9", 346.000, 200.000], ["M9", 346.000, 208.000], ["M9", 354.000, 192.000], ["M9", 354.000, 200.000], ["M9", 354.000, 208.000], ["M9", 346.000, 242.000], ["M9", 346.000, 250.000], ["M9", 346.000, 258.000], ["M9", 354.000, 242.000], ["M9", 354.000, 250.000], ["M9", 354.000, 258.000], ["M9", 346.000, 292.000], ["M9", 346.000, 300.000], ["M9", 346.000, 308.000], ["M9", 354.000, 292.000], ["M9", 354.000, 300.000], ["M9", 354.000, 308.000], ["M9", 346.000, 342.000], ["M9", 346.000, 350.000], ["M9", 346.000, 358.000], ["M9", 354.000, 342.000], ["M9", 354.000, 350.000], ["M9", 354.000, 358.000], ["M9", 396.000, 42.000], ["M9", 396.000, 50.000], ["M9", 396.000, 58.000], ["M9", 404.000, 42.000], ["M9", 404.000, 50.000], ["M9", 404.000, 58.000], ["M9", 396.000, 92.000], ["M9", 396.000, 100.000], ["M9", 396.000, 108.000], ["M9", 404.000, 92.000], ["M9", 404.000, 100.000], ["M9", 404.000, 108.000], ["M9", 396.000, 142.000], ["M9", 396.000, 150.000], ["M9", 396.000, 158.000], ["M9", 404.000, 142.000], ["M9", 404.000, 150.000], ["M9", 404.000, 158.000], ["M9", 396.000, 192.000], ["M9", 396.000, 200.000], ["M9", 396.000, 208.000], ["M9", 404.000, 192.000], ["M9", 404.000, 200.000], ["M9", 404.000, 208.000], ["M9", 396.000, 242.000], ["M9", 396.000, 250.000], ["M9", 396.000, 258.000], ["M9", 404.000, 242.000], ["M9", 404.000, 250.000], ["M9", 404.000, 258.000], ["M9", 396.000, 292.000], ["M9", 396.000, 300.000], ["M9", 396.000, 308.000], ["M9", 404.000, 292.000], ["M9", 404.000, 300.000], ["M9", 404.000, 308.000], ["M9", 396.000, 342.000], ["M9", 396.000, 350.000], ["M9", 396.000, 358.000], ["M9", 404.000, 342.000], ["M9", 404.000, 350.000], ["M9", 404.000, 358.000], ["M9", 446.000, 42.000], ["M9", 446.000, 50.000], ["M9", 446.000, 58.000], ["M9", 454.000, 42.000], ["M9", 454.000, 50.000], ["M9", 454.000, 58.000], ["M9", 446.000, 92.000], ["M9", 446.000, 100.000], ["M9", 446.000, 108.000], ["M9", 454.000, 92.000], ["M9", 454.000, 100.000], ["M9", 454.000, 108.000], ["M9", 446.000, 142.000], ["M9", 446.000, 150.000], ["M9", 446.000, 158.000], ["M9", 454.000, 142.000], ["M9", 454.000, 150.000], ["M9", 454.000, 158.000], ["M9", 446.000, 192.000], ["M9", 446.000, 200.000], ["M9", 446.000, 208.000], ["M9", 454.000, 192.000], ["M9", 454.000, 200.000], ["M9", 454.000, 208.000], ["M9", 446.000, 242.000], ["M9", 446.000, 250.000], ["M9", 446.000, 258.000], ["M9", 454.000, 242.000], ["M9", 454.000, 250.000], ["M9", 454.000, 258.000], ["M9", 446.000, 292.000], ["M9", 446.000, 300.000], ["M9", 446.000, 308.000], ["M9", 454.000, 292.000], ["M9", 454.000, 300.000], ["M9", 454.000, 308.000], ["M9", 446.000, 342.000], ["M9", 446.000, 350.000], ["M9", 446.000, 358.000], ["M9", 454.000, 342.000], ["M9", 454.000, 350.000], ["M9", 454.000, 358.000], ["M9", 496.000, 42.000], ["M9", 496.000, 50.000], ["M9", 496.000, 58.000], ["M9", 504.000, 42.000], ["M9", 504.000, 50.000], ["M9", 504.000, 58.000], ["M9", 496.000, 92.000], ["M9", 496.000, 100.000], ["M9", 496.000, 108.000], ["M9", 504.000, 92.000], ["M9", 504.000, 100.000], ["M9", 504.000, 108.000], ["M9", 496.000, 142.000], ["M9", 496.000, 150.000], ["M9", 496.000, 158.000], ["M9", 504.000, 142.000], ["M9", 504.000, 150.000], ["M9", 504.000, 158.000], ["M9", 496.000, 192.000], ["M9", 496.000, 200.000], ["M9", 496.000, 208.000], ["M9", 504.000, 192.000], ["M9", 504.000, 200.000], ["M9", 504.000, 208.000], ["M9", 496.000, 242.000], ["M9", 496.000, 250.000], ["M9", 496.000, 258.000], ["M9", 504.000, 242.000], ["M9", 504.000, 250.000], ["M9", 504.000, 258.000], ["M9", 496.000, 292.000], ["M9", 496.000, 300.000], ["M9", 496.000, 308.000], ["M9", 504.000, 292.000], ["M9", 504.000, 300.000], ["M9", 504.000, 308.000], ["M9", 496.000, 342.000], ["M9", 496.000, 350.000], ["M9", 496.000, 358.000], ["M9", 504.000, 342.000], ["M9", 504.000, 350.000], ["M9", 504.000, 358.000], ["M9", 546.000, 42.000], ["M9", 546.000, 50.000], ["M9", 546.000, 58.000], ["M9", 554.000, 42.000], ["M9", 554.000, 50.000], ["M9", 554.000, 58.000], ["M9", 546.000, 92.000], ["M9", 546.000, 100.000], ["M9", 546.000, 108.000], ["M9", 554.000, 92.000], ["M9", 554.000, 100.000], ["M9", 554.000, 108.000], ["M9", 546.000, 142.000], ["M9", 546.000, 150.000], ["M9", 546.000, 158.000], ["M9", 554.000, 142.000], ["M9", 554.000, 150.000], ["M9", 554.000, 158.000], ["M9", 546.000, 192.000], ["M9", 546.000, 200.000], ["M9", 546.000, 208.000], ["M9", 554.000, 192.000], ["M9", 554.000, 200.000], ["M9", 554.000, 208.000], ["M9", 546.000, 242.000], ["M9", 546.000, 250.000], ["M9", 546.000, 258.000], ["M9", 554.000, 242.000], ["M9", 554.000, 250.000], ["M9", 554.000, 258.000], ["M9", 546.000, 292.000], ["M9", 546.000, 300.000], ["M9", 546.000, 308.000], ["M9", 554.000, 292.000], ["M9", 554.000, 300.000], ["M9", 554.000, 308.000], ["M9", 546.000, 342.000], ["M9", 546.000, 350.000], ["M9", 546.000, 358.000], ["M9", 554.000, 342.000], ["M9", 554.000, 350.000], ["M9", 554.000, 358.000], ["M9", 596.000, 42.000], ["M9", 596.000, 50.000], ["M9", 596.000, 58.000], ["M9", 604.000, 42.000], ["M9", 604.000, 50.000], ["M9", 604.000, 58.000], ["M9", 596.000, 92.000], ["M9", 596.000, 100.000], ["M9", 596.000, 108.000], ["M9", 604.000, 92.000], ["M9", 604.000, 100.000], ["M9", 604.000, 108.000], ["M9", 596.000, 142.000], ["M9", 596.000, 150.000], ["M9", 596.000, 158.000], ["M9", 604.000, 142.000], ["M9", 604.000, 150.000], ["M9", 604.000, 158.000], ["M9", 596.000, 192.000], ["M9", 596.000, 200.000], ["M9", 596.000, 208.000], ["M9", 604.000, 192.000], ["M9", 604.000, 200.000], ["M9", 604.000, 208.000], ["M9", 596.000, 242.000], ["M9", 596.000, 250.000], ["M9", 596.000, 258.000], ["M9", 604.000, 242.000], ["M9", 604.000, 250.000], ["M9", 604.000, 258.000], ["M9", 596.000, 292.000], ["M9", 596.000, 300.000], ["M9", 596.000, 308.000], ["M9", 604.000, 292.000], ["M9", 604.000, 300.000], ["M9", 604.000, 308.000], ["M9", 596.000, 342.000], ["M9", 596.000, 350.000], ["M9", 596.000, 358.000], ["M9", 604.000, 342.000], ["M9", 604.000, 350.000], ["M9", 604.000, 358.000], ["M9", 646.000, 42.000], ["M9", 646.000, 50.000], ["M9", 646.000, 58.000], ["M9", 654.000, 42.000], ["M9", 654.000, 50.000], ["M9", 654.000, 58.000], ["M9", 646.000, 92.000], ["M9", 646.000, 100.000], ["M9", 646.000, 108.000], ["M9", 654.000, 92.000], ["M9", 654.000, 100.000], ["M9", 654.000, 108.000], ["M9", 646.000, 142.000], ["M9", 646.000, 150.000], ["M9", 646.000, 158.000], ["M9", 654.000, 142.000], ["M9", 654.000, 150.000], ["M9", 654.000, 158.000], ["M9", 646.000, 192.000], ["M9", 646.000, 200.000], ["M9", 646.000, 208.000], ["M9", 654.000, 192.000], ["M9", 654.000, 200.000], ["M9", 654.000, 208.000], ["M9", 646.000, 242.000], ["M9", 646.000, 250.000], ["M9", 646.000, 258.000], ["M9", 654.000, 242.000], ["M9", 654.000, 250.000], ["M9", 654.000, 258.000], ["M9", 646.000, 292.000], ["M9", 646.000, 300.000], ["M9", 646.000, 308.000], ["M9", 654.000, 292.000], ["M9", 654.000, 300.000], ["M9", 654.000, 308.000], ["M9", 646.000, 342.000], ["M9", 646.000, 350.000], ["M9", 646.000, 358.000], ["M9", 654.000, 342.000], ["M9", 654.000, 350.000], ["M9", 654.000, 358.000], ["M9", 696.000, 42.000], ["M9", 696.000, 50.000], ["M9", 696.000, 58.000], ["M9", 704.000, 42.000], ["M9", 704.000, 50.000], ["M9", 704.000, 58.000], ["M9", 696.000, 92.000], ["M9", 696.000, 100.000], ["M9", 696.000, 108.000], ["M9", 704.000, 92.000], ["M9", 704.000, 100.000], ["M9", 704.000, 108.000], ["M9", 696.000, 142.000], ["M9", 696.000, 150.000], ["M9", 696.000, 158.000], ["M9", 704.000, 142.000], ["M9", 704.000, 150.000], ["M9", 704.000, 158.000], ["M9", 696.000, 192.000], ["M9", 696.000, 200.000], ["M9", 696.000, 208.000], ["M9", 704.000, 192.000], ["M9", 704.000, 200.000], ["M9", 704.000, 208.000], ["M9", 696.000, 242.000], ["M9", 696.000, 250.000], ["M9", 696.000, 258.000], ["M9", 704.000, 242.000], ["M9", 704.000, 250.000], ["M9", 704.000, 258.000], ["M9", 696.000, 292.000], ["M9", 696.000, 300.000], ["M9", 696.000, 308.000], ["M9", 704.000, 292.000], ["M9", 704.000, 300.000], ["M9", 704.000, 308.000], ["M9", 696.000, 342.000], ["M9", 696.000, 350.000], ["M9", 696.000, 358.000], ["M9", 704.000, 342.000], ["M9", 704.000, 350.000], ["M9", 704.000, 358.000], ["M9", 746.000, 42.000], ["M9", 746.000, 50.000], ["M9", 746.000, 58.000], ["M9", 754.000, 42.000], ["M9", 754.000, 50.000], ["M9", 754.000, 58.000], ["M9", 746.000, 92.000], ["M9", 746.000, 100.000], ["M9", 746.000, 108.000], ["M9", 754.000, 92.000], ["M9", 754.000, 100.000], ["M9", 754.000, 108.000], ["M9", 746.000, 142.000], ["M9", 746.000, 150.000], ["M9", 746.000, 158.000], ["M9", 754.000, 142.000], ["M9", 754.000, 150.000], ["M9", 754.000, 158.000], ["M9", 746.000, 192.000], ["M9", 746.000, 200.000], ["M9", 746.000, 208.000], ["M9", 754.000, 192.000], ["M9", 754.000, 200.000], ["M9", 754.000, 208.000], ["M9", 746.000, 242.000], ["M9", 746.000, 250.000], ["M9", 746.000, 258.000], ["M9", 754.000, 242.000], ["M9", 754.000, 250.000], ["M9", 754.000, 258.000], ["M9", 746.000, 292.000], ["M9", 746.000, 300.000], ["M9", 746.000, 308.000], ["M9", 754.000, 292.000], ["M9", 754.000, 300.000], ["M9", 754.000, 308.000], ["M9", 746.000, 342.000], ["M9", 746.000, 350.000], ["M9", 746.000, 358.000], ["M9", 754.000, 342.000], ["M9", 754.000, 350.000], ["M9", 754.000, 358.000]]
# end generated feed points

# Hardened partition
[[macro]]
name = "rxe_engine"
lef = "build/rxe_engine/views/rxe_engine.lef"
gds = "build/rxe_engine/final.gds"
lib = { slow = "build/rxe_engine/views/rxe_engine_SS.lib", typical = "build/rxe_engine/views/rxe_engine_TT.lib", fast = "build/rxe_engine/views/rxe_engine_FF.lib" }

# Memories inside the partition
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "rxe_engine/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, and the partitions' scan inputs are rewired through top flops, which only a shift with scan_en at 1 reads"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_engine*.core_rst_n", "u_engine*.ring_rst_n"]
reason = "each partition synchronizes both resets behind its pins, which the partition's own crossings check holds to the reset scheme"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_chain"]
modes = ["func"]
reason = "the core reset pin reaches only the top's two-flop reset synchronizer, for assertion and release alike"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_chain"]
modes = ["func"]
reason = "the ring reset pin reaches only the top's two-flop reset synchronizer, for assertion and release alike"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the reset pins drive the flops directly, under the tester's control"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.ring_request", "u_ring_node.u_crossing.core_busy", "u_ring_node.u_crossing.core_answered", "u_ring_node.u_crossing.core_reset_flag", "u_ring_node.u_crossing.u_core_reset_seen.second_stage"]
reason = "request, answer state and core-reset flag of node 0's register handshake, each a level held until the other side's synchronized reply"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_address"]
to = ["u_ring_node.u_crossing.request_write", "u_ring_node.u_crossing.request_address"]
reason = "the ring side holds the access from the request's rise until the answer; the core side copies it only when the synchronized request is seen (node 0 has no writable data register, so synthesis leaves no write data)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.answer_status", "u_ring_node.u_crossing.answer_read_data"]
to = ["u_ring_node.result_status", "u_ring_node.result_read_data"]
reason = "the core side holds the answer until the request falls; the ring side takes it only when the synchronized answered state is seen"
