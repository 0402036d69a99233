# Feed points of the bump array under the M9 straps, written by flow/pdn.tcl
# (make bumps copies them here; make check-bumps compares)
[power]
sources.VDD = [
  ["M9", 25.103, 18.680],
  ["M9", 25.103, 22.680],
  ["M9", 25.103, 26.680],
  ["M9", 25.103, 30.680],
  ["M9", 25.103, 34.680],
  ["M9", 20.103, 18.680],
  ["M9", 20.103, 22.680],
  ["M9", 20.103, 26.680],
  ["M9", 20.103, 30.680],
  ["M9", 20.103, 34.680],
  ["M9", 15.103, 18.680],
  ["M9", 15.103, 22.680],
  ["M9", 15.103, 26.680],
  ["M9", 15.103, 30.680],
  ["M9", 15.103, 34.680],
  ["M9", 10.103, 18.680],
  ["M9", 10.103, 22.680],
  ["M9", 10.103, 26.680],
  ["M9", 10.103, 30.680],
  ["M9", 10.103, 34.680],
  ["M9", 25.103, 68.680],
  ["M9", 25.103, 72.680],
  ["M9", 25.103, 76.680],
  ["M9", 25.103, 80.680],
  ["M9", 25.103, 84.680],
  ["M9", 20.103, 68.680],
  ["M9", 20.103, 72.680],
  ["M9", 20.103, 76.680],
  ["M9", 20.103, 80.680],
  ["M9", 20.103, 84.680],
  ["M9", 15.103, 68.680],
  ["M9", 15.103, 72.680],
  ["M9", 15.103, 76.680],
  ["M9", 15.103, 80.680],
  ["M9", 15.103, 84.680],
  ["M9", 10.103, 68.680],
  ["M9", 10.103, 72.680],
  ["M9", 10.103, 76.680],
  ["M9", 10.103, 80.680],
  ["M9", 10.103, 84.680],
  ["M9", 25.103, 118.680],
  ["M9", 25.103, 122.680],
  ["M9", 25.103, 126.680],
  ["M9", 25.103, 130.680],
  ["M9", 25.103, 134.680],
  ["M9", 20.103, 118.680],
  ["M9", 20.103, 122.680],
  ["M9", 20.103, 126.680],
  ["M9", 20.103, 130.680],
  ["M9", 20.103, 134.680],
  ["M9", 15.103, 118.680],
  ["M9", 15.103, 122.680],
  ["M9", 15.103, 126.680],
  ["M9", 15.103, 130.680],
  ["M9", 15.103, 134.680],
  ["M9", 10.103, 118.680],
  ["M9", 10.103, 122.680],
  ["M9", 10.103, 126.680],
  ["M9", 10.103, 130.680],
  ["M9", 10.103, 134.680],
  ["M9", 75.103, 18.680],
  ["M9", 75.103, 22.680],
  ["M9", 75.103, 26.680],
  ["M9", 75.103, 30.680],
  ["M9", 75.103, 34.680],
  ["M9", 70.103, 18.680],
  ["M9", 70.103, 22.680],
  ["M9", 70.103, 26.680],
  ["M9", 70.103, 30.680],
  ["M9", 70.103, 34.680],
  ["M9", 65.103, 18.680],
  ["M9", 65.103, 22.680],
  ["M9", 65.103, 26.680],
  ["M9", 65.103, 30.680],
  ["M9", 65.103, 34.680],
  ["M9", 60.103, 18.680],
  ["M9", 60.103, 22.680],
  ["M9", 60.103, 26.680],
  ["M9", 60.103, 30.680],
  ["M9", 60.103, 34.680],
  ["M9", 75.103, 68.680],
  ["M9", 75.103, 72.680],
  ["M9", 75.103, 76.680],
  ["M9", 75.103, 80.680],
  ["M9", 75.103, 84.680],
  ["M9", 70.103, 68.680],
  ["M9", 70.103, 72.680],
  ["M9", 70.103, 76.680],
  ["M9", 70.103, 80.680],
  ["M9", 70.103, 84.680],
  ["M9", 65.103, 68.680],
  ["M9", 65.103, 72.680],
  ["M9", 65.103, 76.680],
  ["M9", 65.103, 80.680],
  ["M9", 65.103, 84.680],
  ["M9", 60.103, 68.680],
  ["M9", 60.103, 72.680],
  ["M9", 60.103, 76.680],
  ["M9", 60.103, 80.680],
  ["M9", 60.103, 84.680],
  ["M9", 75.103, 118.680],
  ["M9", 75.103, 122.680],
  ["M9", 75.103, 126.680],
  ["M9", 75.103, 130.680],
  ["M9", 75.103, 134.680],
  ["M9", 70.103, 118.680],
  ["M9", 70.103, 122.680],
  ["M9", 70.103, 126.680],
  ["M9", 70.103, 130.680],
  ["M9", 70.103, 134.680],
  ["M9", 65.103, 118.680],
  ["M9", 65.103, 122.680],
  ["M9", 65.103, 126.680],
  ["M9", 65.103, 130.680],
  ["M9", 65.103, 134.680],
  ["M9", 60.103, 118.680],
  ["M9", 60.103, 122.680],
  ["M9", 60.103, 126.680],
  ["M9", 60.103, 130.680],
  ["M9", 60.103, 134.680],
  ["M9", 125.103, 18.680],
  ["M9", 125.103, 22.680],
  ["M9", 125.103, 26.680],
  ["M9", 125.103, 30.680],
  ["M9", 125.103, 34.680],
  ["M9", 120.103, 18.680],
  ["M9", 120.103, 22.680],
  ["M9", 120.103, 26.680],
  ["M9", 120.103, 30.680],
  ["M9", 120.103, 34.680],
  ["M9", 115.103, 18.680],
  ["M9", 115.103, 22.680],
  ["M9", 115.103, 26.680],
  ["M9", 115.103, 30.680],
  ["M9", 115.103, 34.680],
  ["M9", 110.103, 18.680],
  ["M9", 110.103, 22.680],
  ["M9", 110.103, 26.680],
  ["M9", 110.103, 30.680],
  ["M9", 110.103, 34.680],
  ["M9", 125.103, 68.680],
  ["M9", 125.103, 72.680],
  ["M9", 125.103, 76.680],
  ["M9", 125.103, 80.680],
  ["M9", 125.103, 84.680],
  ["M9", 120.103, 68.680],
  ["M9", 120.103, 72.680],
  ["M9", 120.103, 76.680],
  ["M9", 120.103, 80.680],
  ["M9", 120.103, 84.680],
  ["M9", 115.103, 68.680],
  ["M9", 115.103, 72.680],
  ["M9", 115.103, 76.680],
  ["M9", 115.103, 80.680],
  ["M9", 115.103, 84.680],
  ["M9", 110.103, 68.680],
  ["M9", 110.103, 72.680],
  ["M9", 110.103, 76.680],
  ["M9", 110.103, 80.680],
  ["M9", 110.103, 84.680],
  ["M9", 125.103, 118.680],
  ["M9", 125.103, 122.680],
  ["M9", 125.103, 126.680],
  ["M9", 125.103, 130.680],
  ["M9", 125.103, 134.680],
  ["M9", 120.103, 118.680],
  ["M9", 120.103, 122.680],
  ["M9", 120.103, 126.680],
  ["M9", 120.103, 130.680],
  ["M9", 120.103, 134.680],
  ["M9", 115.103, 118.680],
  ["M9", 115.103, 122.680],
  ["M9", 115.103, 126.680],
  ["M9", 115.103, 130.680],
  ["M9", 115.103, 134.680],
  ["M9", 110.103, 118.680],
  ["M9", 110.103, 122.680],
  ["M9", 110.103, 126.680],
  ["M9", 110.103, 130.680],
  ["M9", 110.103, 134.680],
  ["M9", 175.103, 18.680],
  ["M9", 175.103, 22.680],
  ["M9", 175.103, 26.680],
  ["M9", 175.103, 30.680],
  ["M9", 175.103, 34.680],
  ["M9", 170.103, 18.680],
  ["M9", 170.103, 22.680],
  ["M9", 170.103, 26.680],
  ["M9", 170.103, 30.680],
  ["M9", 170.103, 34.680],
  ["M9", 165.103, 18.680],
  ["M9", 165.103, 22.680],
  ["M9", 165.103, 26.680],
  ["M9", 165.103, 30.680],
  ["M9", 165.103, 34.680],
  ["M9", 160.103, 18.680],
  ["M9", 160.103, 22.680],
  ["M9", 160.103, 26.680],
  ["M9", 160.103, 30.680],
  ["M9", 160.103, 34.680],
  ["M9", 175.103, 68.680],
  ["M9", 175.103, 72.680],
  ["M9", 175.103, 76.680],
  ["M9", 175.103, 80.680],
  ["M9", 175.103, 84.680],
  ["M9", 170.103, 68.680],
  ["M9", 170.103, 72.680],
  ["M9", 170.103, 76.680],
  ["M9", 170.103, 80.680],
  ["M9", 170.103, 84.680],
  ["M9", 165.103, 68.680],
  ["M9", 165.103, 72.680],
  ["M9", 165.103, 76.680],
  ["M9", 165.103, 80.680],
  ["M9", 165.103, 84.680],
  ["M9", 160.103, 68.680],
  ["M9", 160.103, 72.680],
  ["M9", 160.103, 76.680],
  ["M9", 160.103, 80.680],
  ["M9", 160.103, 84.680],
  ["M9", 175.103, 118.680],
  ["M9", 175.103, 122.680],
  ["M9", 175.103, 126.680],
  ["M9", 175.103, 130.680],
  ["M9", 175.103, 134.680],
  ["M9", 170.103, 118.680],
  ["M9", 170.103, 122.680],
  ["M9", 170.103, 126.680],
  ["M9", 170.103, 130.680],
  ["M9", 170.103, 134.680],
  ["M9", 165.103, 118.680],
  ["M9", 165.103, 122.680],
  ["M9", 165.103, 126.680],
  ["M9", 165.103, 130.680],
  ["M9", 165.103, 134.680],
  ["M9", 160.103, 118.680],
  ["M9", 160.103, 122.680],
  ["M9", 160.103, 126.680],
  ["M9", 160.103, 130.680],
  ["M9", 160.103, 134.680]
]
sources.VSS = [
  ["M9", 52.603, 18.680],
  ["M9", 52.603, 22.680],
  ["M9", 52.603, 26.680],
  ["M9", 52.603, 30.680],
  ["M9", 52.603, 34.680],
  ["M9", 47.603, 18.680],
  ["M9", 47.603, 22.680],
  ["M9", 47.603, 26.680],
  ["M9", 47.603, 30.680],
  ["M9", 47.603, 34.680],
  ["M9", 42.603, 18.680],
  ["M9", 42.603, 22.680],
  ["M9", 42.603, 26.680],
  ["M9", 42.603, 30.680],
  ["M9", 42.603, 34.680],
  ["M9", 37.603, 18.680],
  ["M9", 37.603, 22.680],
  ["M9", 37.603, 26.680],
  ["M9", 37.603, 30.680],
  ["M9", 37.603, 34.680],
  ["M9", 52.603, 68.680],
  ["M9", 52.603, 72.680],
  ["M9", 52.603, 76.680],
  ["M9", 52.603, 80.680],
  ["M9", 52.603, 84.680],
  ["M9", 47.603, 68.680],
  ["M9", 47.603, 72.680],
  ["M9", 47.603, 76.680],
  ["M9", 47.603, 80.680],
  ["M9", 47.603, 84.680],
  ["M9", 42.603, 68.680],
  ["M9", 42.603, 72.680],
  ["M9", 42.603, 76.680],
  ["M9", 42.603, 80.680],
  ["M9", 42.603, 84.680],
  ["M9", 37.603, 68.680],
  ["M9", 37.603, 72.680],
  ["M9", 37.603, 76.680],
  ["M9", 37.603, 80.680],
  ["M9", 37.603, 84.680],
  ["M9", 52.603, 118.680],
  ["M9", 52.603, 122.680],
  ["M9", 52.603, 126.680],
  ["M9", 52.603, 130.680],
  ["M9", 52.603, 134.680],
  ["M9", 47.603, 118.680],
  ["M9", 47.603, 122.680],
  ["M9", 47.603, 126.680],
  ["M9", 47.603, 130.680],
  ["M9", 47.603, 134.680],
  ["M9", 42.603, 118.680],
  ["M9", 42.603, 122.680],
  ["M9", 42.603, 126.680],
  ["M9", 42.603, 130.680],
  ["M9", 42.603, 134.680],
  ["M9", 37.603, 118.680],
  ["M9", 37.603, 122.680],
  ["M9", 37.603, 126.680],
  ["M9", 37.603, 130.680],
  ["M9", 37.603, 134.680],
  ["M9", 102.603, 18.680],
  ["M9", 102.603, 22.680],
  ["M9", 102.603, 26.680],
  ["M9", 102.603, 30.680],
  ["M9", 102.603, 34.680],
  ["M9", 97.603, 18.680],
  ["M9", 97.603, 22.680],
  ["M9", 97.603, 26.680],
  ["M9", 97.603, 30.680],
  ["M9", 97.603, 34.680],
  ["M9", 92.603, 18.680],
  ["M9", 92.603, 22.680],
  ["M9", 92.603, 26.680],
  ["M9", 92.603, 30.680],
  ["M9", 92.603, 34.680],
  ["M9", 87.603, 18.680],
  ["M9", 87.603, 22.680],
  ["M9", 87.603, 26.680],
  ["M9", 87.603, 30.680],
  ["M9", 87.603, 34.680],
  ["M9", 102.603, 68.680],
  ["M9", 102.603, 72.680],
  ["M9", 102.603, 76.680],
  ["M9", 102.603, 80.680],
  ["M9", 102.603, 84.680],
  ["M9", 97.603, 68.680],
  ["M9", 97.603, 72.680],
  ["M9", 97.603, 76.680],
  ["M9", 97.603, 80.680],
  ["M9", 97.603, 84.680],
  ["M9", 92.603, 68.680],
  ["M9", 92.603, 72.680],
  ["M9", 92.603, 76.680],
  ["M9", 92.603, 80.680],
  ["M9", 92.603, 84.680],
  ["M9", 87.603, 68.680],
  ["M9", 87.603, 72.680],
  ["M9", 87.603, 76.680],
  ["M9", 87.603, 80.680],
  ["M9", 87.603, 84.680],
  ["M9", 102.603, 118.680],
  ["M9", 102.603, 122.680],
  ["M9", 102.603, 126.680],
  ["M9", 102.603, 130.680],
  ["M9", 102.603, 134.680],
  ["M9", 97.603, 118.680],
  ["M9", 97.603, 122.680],
  ["M9", 97.603, 126.680],
  ["M9", 97.603, 130.680],
  ["M9", 97.603, 134.680],
  ["M9", 92.603, 118.680],
  ["M9", 92.603, 122.680],
  ["M9", 92.603, 126.680],
  ["M9", 92.603, 130.680],
  ["M9", 92.603, 134.680],
  ["M9", 87.603, 118.680],
  ["M9", 87.603, 122.680],
  ["M9", 87.603, 126.680],
  ["M9", 87.603, 130.680],
  ["M9", 87.603, 134.680],
  ["M9", 152.603, 18.680],
  ["M9", 152.603, 22.680],
  ["M9", 152.603, 26.680],
  ["M9", 152.603, 30.680],
  ["M9", 152.603, 34.680],
  ["M9", 147.603, 18.680],
  ["M9", 147.603, 22.680],
  ["M9", 147.603, 26.680],
  ["M9", 147.603, 30.680],
  ["M9", 147.603, 34.680],
  ["M9", 142.603, 18.680],
  ["M9", 142.603, 22.680],
  ["M9", 142.603, 26.680],
  ["M9", 142.603, 30.680],
  ["M9", 142.603, 34.680],
  ["M9", 137.603, 18.680],
  ["M9", 137.603, 22.680],
  ["M9", 137.603, 26.680],
  ["M9", 137.603, 30.680],
  ["M9", 137.603, 34.680],
  ["M9", 152.603, 68.680],
  ["M9", 152.603, 72.680],
  ["M9", 152.603, 76.680],
  ["M9", 152.603, 80.680],
  ["M9", 152.603, 84.680],
  ["M9", 147.603, 68.680],
  ["M9", 147.603, 72.680],
  ["M9", 147.603, 76.680],
  ["M9", 147.603, 80.680],
  ["M9", 147.603, 84.680],
  ["M9", 142.603, 68.680],
  ["M9", 142.603, 72.680],
  ["M9", 142.603, 76.680],
  ["M9", 142.603, 80.680],
  ["M9", 142.603, 84.680],
  ["M9", 137.603, 68.680],
  ["M9", 137.603, 72.680],
  ["M9", 137.603, 76.680],
  ["M9", 137.603, 80.680],
  ["M9", 137.603, 84.680],
  ["M9", 152.603, 118.680],
  ["M9", 152.603, 122.680],
  ["M9", 152.603, 126.680],
  ["M9", 152.603, 130.680],
  ["M9", 152.603, 134.680],
  ["M9", 147.603, 118.680],
  ["M9", 147.603, 122.680],
  ["M9", 147.603, 126.680],
  ["M9", 147.603, 130.680],
  ["M9", 147.603, 134.680],
  ["M9", 142.603, 118.680],
  ["M9", 142.603, 122.680],
  ["M9", 142.603, 126.680],
  ["M9", 142.603, 130.680],
  ["M9", 142.603, 134.680],
  ["M9", 137.603, 118.680],
  ["M9", 137.603, 122.680],
  ["M9", 137.603, 126.680],
  ["M9", 137.603, 130.680],
  ["M9", 137.603, 134.680],
  ["M9", 202.603, 18.680],
  ["M9", 202.603, 22.680],
  ["M9", 202.603, 26.680],
  ["M9", 202.603, 30.680],
  ["M9", 202.603, 34.680],
  ["M9", 197.603, 18.680],
  ["M9", 197.603, 22.680],
  ["M9", 197.603, 26.680],
  ["M9", 197.603, 30.680],
  ["M9", 197.603, 34.680],
  ["M9", 192.603, 18.680],
  ["M9", 192.603, 22.680],
  ["M9", 192.603, 26.680],
  ["M9", 192.603, 30.680],
  ["M9", 192.603, 34.680],
  ["M9", 187.603, 18.680],
  ["M9", 187.603, 22.680],
  ["M9", 187.603, 26.680],
  ["M9", 187.603, 30.680],
  ["M9", 187.603, 34.680],
  ["M9", 202.603, 68.680],
  ["M9", 202.603, 72.680],
  ["M9", 202.603, 76.680],
  ["M9", 202.603, 80.680],
  ["M9", 202.603, 84.680],
  ["M9", 197.603, 68.680],
  ["M9", 197.603, 72.680],
  ["M9", 197.603, 76.680],
  ["M9", 197.603, 80.680],
  ["M9", 197.603, 84.680],
  ["M9", 192.603, 68.680],
  ["M9", 192.603, 72.680],
  ["M9", 192.603, 76.680],
  ["M9", 192.603, 80.680],
  ["M9", 192.603, 84.680],
  ["M9", 187.603, 68.680],
  ["M9", 187.603, 72.680],
  ["M9", 187.603, 76.680],
  ["M9", 187.603, 80.680],
  ["M9", 187.603, 84.680],
  ["M9", 202.603, 118.680],
  ["M9", 202.603, 122.680],
  ["M9", 202.603, 126.680],
  ["M9", 202.603, 130.680],
  ["M9", 202.603, 134.680],
  ["M9", 197.603, 118.680],
  ["M9", 197.603, 122.680],
  ["M9", 197.603, 126.680],
  ["M9", 197.603, 130.680],
  ["M9", 197.603, 134.680],
  ["M9", 192.603, 118.680],
  ["M9", 192.603, 122.680],
  ["M9", 192.603, 126.680],
  ["M9", 192.603, 130.680],
  ["M9", 192.603, 134.680],
  ["M9", 187.603, 118.680],
  ["M9", 187.603, 122.680],
  ["M9", 187.603, 126.680],
  ["M9", 187.603, 130.680],
  ["M9", 187.603, 134.680]
]
