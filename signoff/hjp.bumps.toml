# Feed points of the bump array under the M9 straps, written by flow/pdn.tcl
# (make bumps copies them here; make check-bumps compares)
[power]
sources.VDD = [
  ["M9", 19.160, 18.680],
  ["M9", 19.160, 26.680],
  ["M9", 19.160, 34.680],
  ["M9", 19.160, 68.680],
  ["M9", 19.160, 76.680],
  ["M9", 19.160, 84.680],
  ["M9", 19.160, 118.680],
  ["M9", 19.160, 126.680],
  ["M9", 19.160, 134.680],
  ["M9", 69.160, 18.680],
  ["M9", 69.160, 26.680],
  ["M9", 69.160, 34.680],
  ["M9", 69.160, 68.680],
  ["M9", 69.160, 76.680],
  ["M9", 69.160, 84.680],
  ["M9", 69.160, 118.680],
  ["M9", 69.160, 126.680],
  ["M9", 69.160, 134.680],
  ["M9", 119.160, 18.680],
  ["M9", 119.160, 26.680],
  ["M9", 119.160, 34.680],
  ["M9", 119.160, 68.680],
  ["M9", 119.160, 76.680],
  ["M9", 119.160, 84.680],
  ["M9", 119.160, 118.680],
  ["M9", 119.160, 126.680],
  ["M9", 119.160, 134.680],
  ["M9", 169.160, 18.680],
  ["M9", 169.160, 26.680],
  ["M9", 169.160, 34.680],
  ["M9", 169.160, 68.680],
  ["M9", 169.160, 76.680],
  ["M9", 169.160, 84.680],
  ["M9", 169.160, 118.680],
  ["M9", 169.160, 126.680],
  ["M9", 169.160, 134.680]
]
sources.VSS = [
  ["M9", 44.160, 18.680],
  ["M9", 44.160, 26.680],
  ["M9", 44.160, 34.680],
  ["M9", 44.160, 68.680],
  ["M9", 44.160, 76.680],
  ["M9", 44.160, 84.680],
  ["M9", 44.160, 118.680],
  ["M9", 44.160, 126.680],
  ["M9", 44.160, 134.680],
  ["M9", 94.160, 18.680],
  ["M9", 94.160, 26.680],
  ["M9", 94.160, 34.680],
  ["M9", 94.160, 68.680],
  ["M9", 94.160, 76.680],
  ["M9", 94.160, 84.680],
  ["M9", 94.160, 118.680],
  ["M9", 94.160, 126.680],
  ["M9", 94.160, 134.680],
  ["M9", 144.160, 18.680],
  ["M9", 144.160, 26.680],
  ["M9", 144.160, 34.680],
  ["M9", 144.160, 68.680],
  ["M9", 144.160, 76.680],
  ["M9", 144.160, 84.680],
  ["M9", 144.160, 118.680],
  ["M9", 144.160, 126.680],
  ["M9", 144.160, 134.680],
  ["M9", 194.160, 18.680],
  ["M9", 194.160, 26.680],
  ["M9", 194.160, 34.680],
  ["M9", 194.160, 68.680],
  ["M9", 194.160, 76.680],
  ["M9", 194.160, 84.680],
  ["M9", 194.160, 118.680],
  ["M9", 194.160, 126.680],
  ["M9", 194.160, 134.680]
]
