# ------------------------------------------------------------------------------
# bumps.toml    Bump feed points of the Gavial-DCLS power grid
# ------------------------------------------------------------------------------

# The bumps stand on a 50 um array from (25, 25) um, VDD and VSS alternating,
# and each 16 um pad lands on the M9 straps of its own net that lie wholly
# under it (VDD straps at 9.5 um plus multiples of 6 um, VSS at 6.5 um plus
# multiples of 6 um). Each pad feeds each such strap at three points along
# its length.
[power]
sources.VDD = [
    ["M9", 21.5, 18.0], ["M9", 21.5, 25.0], ["M9", 21.5, 32.0],
    ["M9", 27.5, 18.0], ["M9", 27.5, 25.0], ["M9", 27.5, 32.0],
    ["M9", 123.5, 18.0], ["M9", 123.5, 25.0], ["M9", 123.5, 32.0],
    ["M9", 129.5, 18.0], ["M9", 129.5, 25.0], ["M9", 129.5, 32.0],
    ["M9", 69.5, 68.0], ["M9", 69.5, 75.0], ["M9", 69.5, 82.0],
    ["M9", 75.5, 68.0], ["M9", 75.5, 75.0], ["M9", 75.5, 82.0],
    ["M9", 81.5, 68.0], ["M9", 81.5, 75.0], ["M9", 81.5, 82.0],
    ["M9", 171.5, 68.0], ["M9", 171.5, 75.0], ["M9", 171.5, 82.0],
    ["M9", 177.5, 68.0], ["M9", 177.5, 75.0], ["M9", 177.5, 82.0],
]
sources.VSS = [
    ["M9", 72.5, 18.0], ["M9", 72.5, 25.0], ["M9", 72.5, 32.0],
    ["M9", 78.5, 18.0], ["M9", 78.5, 25.0], ["M9", 78.5, 32.0],
    ["M9", 168.5, 18.0], ["M9", 168.5, 25.0], ["M9", 168.5, 32.0],
    ["M9", 174.5, 18.0], ["M9", 174.5, 25.0], ["M9", 174.5, 32.0],
    ["M9", 180.5, 18.0], ["M9", 180.5, 25.0], ["M9", 180.5, 32.0],
    ["M9", 18.5, 68.0], ["M9", 18.5, 75.0], ["M9", 18.5, 82.0],
    ["M9", 24.5, 68.0], ["M9", 24.5, 75.0], ["M9", 24.5, 82.0],
    ["M9", 30.5, 68.0], ["M9", 30.5, 75.0], ["M9", 30.5, 82.0],
    ["M9", 120.5, 68.0], ["M9", 120.5, 75.0], ["M9", 120.5, 82.0],
    ["M9", 126.5, 68.0], ["M9", 126.5, 75.0], ["M9", 126.5, 82.0],
]
