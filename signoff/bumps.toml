# ------------------------------------------------------------------------------
# bumps.toml                Bump feed points of the Gavial-DCLS power grid
# ------------------------------------------------------------------------------

# Written by scripts/bump_sources.py from the grid of 2_pdn.def.
# The bumps stand on a 50 um array from (25, 25) um, VDD and VSS
# alternating, and each 16 um pad feeds every M9 strap of its own net that lies
# wholly under it at three points along its length.
[power]
sources.VDD = [
    ["M9", 20.000, 18.000],
    ["M9", 20.000, 25.000],
    ["M9", 20.000, 32.000],
    ["M9", 26.000, 18.000],
    ["M9", 26.000, 25.000],
    ["M9", 26.000, 32.000],
    ["M9", 32.000, 18.000],
    ["M9", 32.000, 25.000],
    ["M9", 32.000, 32.000],
    ["M9", 68.000, 68.000],
    ["M9", 68.000, 75.000],
    ["M9", 68.000, 82.000],
    ["M9", 74.000, 68.000],
    ["M9", 74.000, 75.000],
    ["M9", 74.000, 82.000],
    ["M9", 80.000, 68.000],
    ["M9", 80.000, 75.000],
    ["M9", 80.000, 82.000],
    ["M9", 122.000, 18.000],
    ["M9", 122.000, 25.000],
    ["M9", 122.000, 32.000],
    ["M9", 128.000, 18.000],
    ["M9", 128.000, 25.000],
    ["M9", 128.000, 32.000],
    ["M9", 170.000, 68.000],
    ["M9", 170.000, 75.000],
    ["M9", 170.000, 82.000],
    ["M9", 176.000, 68.000],
    ["M9", 176.000, 75.000],
    ["M9", 176.000, 82.000],
    ["M9", 182.000, 68.000],
    ["M9", 182.000, 75.000],
    ["M9", 182.000, 82.000],
]
sources.VSS = [
    ["M9", 23.000, 68.000],
    ["M9", 23.000, 75.000],
    ["M9", 23.000, 82.000],
    ["M9", 29.000, 68.000],
    ["M9", 29.000, 75.000],
    ["M9", 29.000, 82.000],
    ["M9", 71.000, 18.000],
    ["M9", 71.000, 25.000],
    ["M9", 71.000, 32.000],
    ["M9", 77.000, 18.000],
    ["M9", 77.000, 25.000],
    ["M9", 77.000, 32.000],
    ["M9", 119.000, 68.000],
    ["M9", 119.000, 75.000],
    ["M9", 119.000, 82.000],
    ["M9", 125.000, 68.000],
    ["M9", 125.000, 75.000],
    ["M9", 125.000, 82.000],
    ["M9", 131.000, 68.000],
    ["M9", 131.000, 75.000],
    ["M9", 131.000, 82.000],
    ["M9", 173.000, 18.000],
    ["M9", 173.000, 25.000],
    ["M9", 173.000, 32.000],
    ["M9", 179.000, 18.000],
    ["M9", 179.000, 25.000],
    ["M9", 179.000, 32.000],
]
