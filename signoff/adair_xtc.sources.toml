# Supply bumps for the drop check: pads of 16 um at a 50 um pitch on each rail,
# VDD and VSS staggered, each given as the points of the M9 straps under
# its pad. This list is generated from the final DEF by
# flow/top/power_sources.py (make top_power_sources); do not edit it by hand.
[power.sources]
VDD = [
  ["M9", 27.930, 14.660],
  ["M9", 27.930, 18.660],
  ["M9", 27.930, 22.660],
  ["M9", 27.930, 26.660],
  ["M9", 18.080, 14.660],
  ["M9", 18.080, 18.660],
  ["M9", 18.080, 22.660],
  ["M9", 18.080, 26.660],
  ["M9", 77.930, 14.660],
  ["M9", 77.930, 18.660],
  ["M9", 77.930, 22.660],
  ["M9", 77.930, 26.660],
  ["M9", 68.080, 14.660],
  ["M9", 68.080, 18.660],
  ["M9", 68.080, 22.660],
  ["M9", 68.080, 26.660],
  ["M9", 127.930, 14.660],
  ["M9", 127.930, 18.660],
  ["M9", 127.930, 22.660],
  ["M9", 127.930, 26.660],
  ["M9", 118.080, 14.660],
  ["M9", 118.080, 18.660],
  ["M9", 118.080, 22.660],
  ["M9", 118.080, 26.660],
  ["M9", 177.930, 14.660],
  ["M9", 177.930, 18.660],
  ["M9", 177.930, 22.660],
  ["M9", 177.930, 26.660],
  ["M9", 168.080, 14.660],
  ["M9", 168.080, 18.660],
  ["M9", 168.080, 22.660],
  ["M9", 168.080, 26.660],
  ["M9", 227.930, 14.660],
  ["M9", 227.930, 18.660],
  ["M9", 227.930, 22.660],
  ["M9", 227.930, 26.660],
  ["M9", 218.080, 14.660],
  ["M9", 218.080, 18.660],
  ["M9", 218.080, 22.660],
  ["M9", 218.080, 26.660],
  ["M9", 277.930, 14.660],
  ["M9", 277.930, 18.660],
  ["M9", 277.930, 22.660],
  ["M9", 277.930, 26.660],
  ["M9", 268.080, 14.660],
  ["M9", 268.080, 18.660],
  ["M9", 268.080, 22.660],
  ["M9", 268.080, 26.660],
  ["M9", 327.930, 14.660],
  ["M9", 327.930, 18.660],
  ["M9", 327.930, 22.660],
  ["M9", 327.930, 26.660],
  ["M9", 318.080, 14.660],
  ["M9", 318.080, 18.660],
  ["M9", 318.080, 22.660],
  ["M9", 318.080, 26.660],
  ["M9", 377.930, 14.660],
  ["M9", 377.930, 18.660],
  ["M9", 377.930, 22.660],
  ["M9", 377.930, 26.660],
  ["M9", 368.080, 14.660],
  ["M9", 368.080, 18.660],
  ["M9", 368.080, 22.660],
  ["M9", 368.080, 26.660],
  ["M9", 427.930, 14.660],
  ["M9", 427.930, 18.660],
  ["M9", 427.930, 22.660],
  ["M9", 427.930, 26.660],
  ["M9", 418.080, 14.660],
  ["M9", 418.080, 18.660],
  ["M9", 418.080, 22.660],
  ["M9", 418.080, 26.660],
  ["M9", 477.930, 14.660],
  ["M9", 477.930, 18.660],
  ["M9", 477.930, 22.660],
  ["M9", 477.930, 26.660],
  ["M9", 468.080, 14.660],
  ["M9", 468.080, 18.660],
  ["M9", 468.080, 22.660],
  ["M9", 468.080, 26.660],
  ["M9", 48.080, 39.660],
  ["M9", 48.080, 43.660],
  ["M9", 48.080, 47.660],
  ["M9", 48.080, 51.660],
  ["M9", 38.230, 39.660],
  ["M9", 38.230, 43.660],
  ["M9", 38.230, 47.660],
  ["M9", 38.230, 51.660],
  ["M9", 98.080, 39.660],
  ["M9", 98.080, 43.660],
  ["M9", 98.080, 47.660],
  ["M9", 98.080, 51.660],
  ["M9", 88.230, 39.660],
  ["M9", 88.230, 43.660],
  ["M9", 88.230, 47.660],
  ["M9", 88.230, 51.660],
  ["M9", 148.080, 39.660],
  ["M9", 148.080, 43.660],
  ["M9", 148.080, 47.660],
  ["M9", 148.080, 51.660],
  ["M9", 138.230, 39.660],
  ["M9", 138.230, 43.660],
  ["M9", 138.230, 47.660],
  ["M9", 138.230, 51.660],
  ["M9", 198.080, 39.660],
  ["M9", 198.080, 43.660],
  ["M9", 198.080, 47.660],
  ["M9", 198.080, 51.660],
  ["M9", 188.230, 39.660],
  ["M9", 188.230, 43.660],
  ["M9", 188.230, 47.660],
  ["M9", 188.230, 51.660],
  ["M9", 248.080, 39.660],
  ["M9", 248.080, 43.660],
  ["M9", 248.080, 47.660],
  ["M9", 248.080, 51.660],
  ["M9", 238.230, 39.660],
  ["M9", 238.230, 43.660],
  ["M9", 238.230, 47.660],
  ["M9", 238.230, 51.660],
  ["M9", 298.080, 39.660],
  ["M9", 298.080, 43.660],
  ["M9", 298.080, 47.660],
  ["M9", 298.080, 51.660],
  ["M9", 288.230, 39.660],
  ["M9", 288.230, 43.660],
  ["M9", 288.230, 47.660],
  ["M9", 288.230, 51.660],
  ["M9", 348.080, 39.660],
  ["M9", 348.080, 43.660],
  ["M9", 348.080, 47.660],
  ["M9", 348.080, 51.660],
  ["M9", 338.230, 39.660],
  ["M9", 338.230, 43.660],
  ["M9", 338.230, 47.660],
  ["M9", 338.230, 51.660],
  ["M9", 398.080, 39.660],
  ["M9", 398.080, 43.660],
  ["M9", 398.080, 47.660],
  ["M9", 398.080, 51.660],
  ["M9", 388.230, 39.660],
  ["M9", 388.230, 43.660],
  ["M9", 388.230, 47.660],
  ["M9", 388.230, 51.660],
  ["M9", 448.080, 39.660],
  ["M9", 448.080, 43.660],
  ["M9", 448.080, 47.660],
  ["M9", 448.080, 51.660],
  ["M9", 438.230, 39.660],
  ["M9", 438.230, 43.660],
  ["M9", 438.230, 47.660],
  ["M9", 438.230, 51.660],
  ["M9", 27.930, 64.660],
  ["M9", 27.930, 68.660],
  ["M9", 27.930, 72.660],
  ["M9", 27.930, 76.660],
  ["M9", 18.080, 64.660],
  ["M9", 18.080, 68.660],
  ["M9", 18.080, 72.660],
  ["M9", 18.080, 76.660],
  ["M9", 77.930, 64.660],
  ["M9", 77.930, 68.660],
  ["M9", 77.930, 72.660],
  ["M9", 77.930, 76.660],
  ["M9", 68.080, 64.660],
  ["M9", 68.080, 68.660],
  ["M9", 68.080, 72.660],
  ["M9", 68.080, 76.660],
  ["M9", 127.930, 64.660],
  ["M9", 127.930, 68.660],
  ["M9", 127.930, 72.660],
  ["M9", 127.930, 76.660],
  ["M9", 118.080, 64.660],
  ["M9", 118.080, 68.660],
  ["M9", 118.080, 72.660],
  ["M9", 118.080, 76.660],
  ["M9", 177.930, 64.660],
  ["M9", 177.930, 68.660],
  ["M9", 177.930, 72.660],
  ["M9", 177.930, 76.660],
  ["M9", 168.080, 64.660],
  ["M9", 168.080, 68.660],
  ["M9", 168.080, 72.660],
  ["M9", 168.080, 76.660],
  ["M9", 227.930, 64.660],
  ["M9", 227.930, 68.660],
  ["M9", 227.930, 72.660],
  ["M9", 227.930, 76.660],
  ["M9", 218.080, 64.660],
  ["M9", 218.080, 68.660],
  ["M9", 218.080, 72.660],
  ["M9", 218.080, 76.660],
  ["M9", 277.930, 64.660],
  ["M9", 277.930, 68.660],
  ["M9", 277.930, 72.660],
  ["M9", 277.930, 76.660],
  ["M9", 268.080, 64.660],
  ["M9", 268.080, 68.660],
  ["M9", 268.080, 72.660],
  ["M9", 268.080, 76.660],
  ["M9", 327.930, 64.660],
  ["M9", 327.930, 68.660],
  ["M9", 327.930, 72.660],
  ["M9", 327.930, 76.660],
  ["M9", 318.080, 64.660],
  ["M9", 318.080, 68.660],
  ["M9", 318.080, 72.660],
  ["M9", 318.080, 76.660],
  ["M9", 377.930, 64.660],
  ["M9", 377.930, 68.660],
  ["M9", 377.930, 72.660],
  ["M9", 377.930, 76.660],
  ["M9", 368.080, 64.660],
  ["M9", 368.080, 68.660],
  ["M9", 368.080, 72.660],
  ["M9", 368.080, 76.660],
  ["M9", 427.930, 64.660],
  ["M9", 427.930, 68.660],
  ["M9", 427.930, 72.660],
  ["M9", 427.930, 76.660],
  ["M9", 418.080, 64.660],
  ["M9", 418.080, 68.660],
  ["M9", 418.080, 72.660],
  ["M9", 418.080, 76.660],
  ["M9", 477.930, 64.660],
  ["M9", 477.930, 68.660],
  ["M9", 477.930, 72.660],
  ["M9", 477.930, 76.660],
  ["M9", 468.080, 64.660],
  ["M9", 468.080, 68.660],
  ["M9", 468.080, 72.660],
  ["M9", 468.080, 76.660],
  ["M9", 48.080, 89.660],
  ["M9", 48.080, 93.660],
  ["M9", 48.080, 97.660],
  ["M9", 48.080, 101.660],
  ["M9", 38.230, 89.660],
  ["M9", 38.230, 93.660],
  ["M9", 38.230, 97.660],
  ["M9", 38.230, 101.660],
  ["M9", 98.080, 89.660],
  ["M9", 98.080, 93.660],
  ["M9", 98.080, 97.660],
  ["M9", 98.080, 101.660],
  ["M9", 88.230, 89.660],
  ["M9", 88.230, 93.660],
  ["M9", 88.230, 97.660],
  ["M9", 88.230, 101.660],
  ["M9", 148.080, 89.660],
  ["M9", 148.080, 93.660],
  ["M9", 148.080, 97.660],
  ["M9", 148.080, 101.660],
  ["M9", 138.230, 89.660],
  ["M9", 138.230, 93.660],
  ["M9", 138.230, 97.660],
  ["M9", 138.230, 101.660],
  ["M9", 198.080, 89.660],
  ["M9", 198.080, 93.660],
  ["M9", 198.080, 97.660],
  ["M9", 198.080, 101.660],
  ["M9", 188.230, 89.660],
  ["M9", 188.230, 93.660],
  ["M9", 188.230, 97.660],
  ["M9", 188.230, 101.660],
  ["M9", 248.080, 89.660],
  ["M9", 248.080, 93.660],
  ["M9", 248.080, 97.660],
  ["M9", 248.080, 101.660],
  ["M9", 238.230, 89.660],
  ["M9", 238.230, 93.660],
  ["M9", 238.230, 97.660],
  ["M9", 238.230, 101.660],
  ["M9", 298.080, 89.660],
  ["M9", 298.080, 93.660],
  ["M9", 298.080, 97.660],
  ["M9", 298.080, 101.660],
  ["M9", 288.230, 89.660],
  ["M9", 288.230, 93.660],
  ["M9", 288.230, 97.660],
  ["M9", 288.230, 101.660],
  ["M9", 348.080, 89.660],
  ["M9", 348.080, 93.660],
  ["M9", 348.080, 97.660],
  ["M9", 348.080, 101.660],
  ["M9", 338.230, 89.660],
  ["M9", 338.230, 93.660],
  ["M9", 338.230, 97.660],
  ["M9", 338.230, 101.660],
  ["M9", 398.080, 89.660],
  ["M9", 398.080, 93.660],
  ["M9", 398.080, 97.660],
  ["M9", 398.080, 101.660],
  ["M9", 388.230, 89.660],
  ["M9", 388.230, 93.660],
  ["M9", 388.230, 97.660],
  ["M9", 388.230, 101.660],
  ["M9", 448.080, 89.660],
  ["M9", 448.080, 93.660],
  ["M9", 448.080, 97.660],
  ["M9", 448.080, 101.660],
  ["M9", 438.230, 89.660],
  ["M9", 438.230, 93.660],
  ["M9", 438.230, 97.660],
  ["M9", 438.230, 101.660],
  ["M9", 27.930, 114.660],
  ["M9", 27.930, 118.660],
  ["M9", 27.930, 122.660],
  ["M9", 27.930, 126.660],
  ["M9", 18.080, 114.660],
  ["M9", 18.080, 118.660],
  ["M9", 18.080, 122.660],
  ["M9", 18.080, 126.660],
  ["M9", 77.930, 114.660],
  ["M9", 77.930, 118.660],
  ["M9", 77.930, 122.660],
  ["M9", 77.930, 126.660],
  ["M9", 68.080, 114.660],
  ["M9", 68.080, 118.660],
  ["M9", 68.080, 122.660],
  ["M9", 68.080, 126.660],
  ["M9", 127.930, 114.660],
  ["M9", 127.930, 118.660],
  ["M9", 127.930, 122.660],
  ["M9", 127.930, 126.660],
  ["M9", 118.080, 114.660],
  ["M9", 118.080, 118.660],
  ["M9", 118.080, 122.660],
  ["M9", 118.080, 126.660],
  ["M9", 177.930, 114.660],
  ["M9", 177.930, 118.660],
  ["M9", 177.930, 122.660],
  ["M9", 177.930, 126.660],
  ["M9", 168.080, 114.660],
  ["M9", 168.080, 118.660],
  ["M9", 168.080, 122.660],
  ["M9", 168.080, 126.660],
  ["M9", 227.930, 114.660],
  ["M9", 227.930, 118.660],
  ["M9", 227.930, 122.660],
  ["M9", 227.930, 126.660],
  ["M9", 218.080, 114.660],
  ["M9", 218.080, 118.660],
  ["M9", 218.080, 122.660],
  ["M9", 218.080, 126.660],
  ["M9", 277.930, 114.660],
  ["M9", 277.930, 118.660],
  ["M9", 277.930, 122.660],
  ["M9", 277.930, 126.660],
  ["M9", 268.080, 114.660],
  ["M9", 268.080, 118.660],
  ["M9", 268.080, 122.660],
  ["M9", 268.080, 126.660],
  ["M9", 327.930, 114.660],
  ["M9", 327.930, 118.660],
  ["M9", 327.930, 122.660],
  ["M9", 327.930, 126.660],
  ["M9", 318.080, 114.660],
  ["M9", 318.080, 118.660],
  ["M9", 318.080, 122.660],
  ["M9", 318.080, 126.660],
  ["M9", 377.930, 114.660],
  ["M9", 377.930, 118.660],
  ["M9", 377.930, 122.660],
  ["M9", 377.930, 126.660],
  ["M9", 368.080, 114.660],
  ["M9", 368.080, 118.660],
  ["M9", 368.080, 122.660],
  ["M9", 368.080, 126.660],
  ["M9", 427.930, 114.660],
  ["M9", 427.930, 118.660],
  ["M9", 427.930, 122.660],
  ["M9", 427.930, 126.660],
  ["M9", 418.080, 114.660],
  ["M9", 418.080, 118.660],
  ["M9", 418.080, 122.660],
  ["M9", 418.080, 126.660],
  ["M9", 477.930, 114.660],
  ["M9", 477.930, 118.660],
  ["M9", 477.930, 122.660],
  ["M9", 477.930, 126.660],
  ["M9", 468.080, 114.660],
  ["M9", 468.080, 118.660],
  ["M9", 468.080, 122.660],
  ["M9", 468.080, 126.660],
  ["M9", 48.080, 139.660],
  ["M9", 48.080, 143.660],
  ["M9", 48.080, 147.660],
  ["M9", 48.080, 151.660],
  ["M9", 38.230, 139.660],
  ["M9", 38.230, 143.660],
  ["M9", 38.230, 147.660],
  ["M9", 38.230, 151.660],
  ["M9", 98.080, 139.660],
  ["M9", 98.080, 143.660],
  ["M9", 98.080, 147.660],
  ["M9", 98.080, 151.660],
  ["M9", 88.230, 139.660],
  ["M9", 88.230, 143.660],
  ["M9", 88.230, 147.660],
  ["M9", 88.230, 151.660],
  ["M9", 148.080, 139.660],
  ["M9", 148.080, 143.660],
  ["M9", 148.080, 147.660],
  ["M9", 148.080, 151.660],
  ["M9", 138.230, 139.660],
  ["M9", 138.230, 143.660],
  ["M9", 138.230, 147.660],
  ["M9", 138.230, 151.660],
  ["M9", 198.080, 139.660],
  ["M9", 198.080, 143.660],
  ["M9", 198.080, 147.660],
  ["M9", 198.080, 151.660],
  ["M9", 188.230, 139.660],
  ["M9", 188.230, 143.660],
  ["M9", 188.230, 147.660],
  ["M9", 188.230, 151.660],
  ["M9", 248.080, 139.660],
  ["M9", 248.080, 143.660],
  ["M9", 248.080, 147.660],
  ["M9", 248.080, 151.660],
  ["M9", 238.230, 139.660],
  ["M9", 238.230, 143.660],
  ["M9", 238.230, 147.660],
  ["M9", 238.230, 151.660],
  ["M9", 298.080, 139.660],
  ["M9", 298.080, 143.660],
  ["M9", 298.080, 147.660],
  ["M9", 298.080, 151.660],
  ["M9", 288.230, 139.660],
  ["M9", 288.230, 143.660],
  ["M9", 288.230, 147.660],
  ["M9", 288.230, 151.660],
  ["M9", 348.080, 139.660],
  ["M9", 348.080, 143.660],
  ["M9", 348.080, 147.660],
  ["M9", 348.080, 151.660],
  ["M9", 338.230, 139.660],
  ["M9", 338.230, 143.660],
  ["M9", 338.230, 147.660],
  ["M9", 338.230, 151.660],
  ["M9", 398.080, 139.660],
  ["M9", 398.080, 143.660],
  ["M9", 398.080, 147.660],
  ["M9", 398.080, 151.660],
  ["M9", 388.230, 139.660],
  ["M9", 388.230, 143.660],
  ["M9", 388.230, 147.660],
  ["M9", 388.230, 151.660],
  ["M9", 448.080, 139.660],
  ["M9", 448.080, 143.660],
  ["M9", 448.080, 147.660],
  ["M9", 448.080, 151.660],
  ["M9", 438.230, 139.660],
  ["M9", 438.230, 143.660],
  ["M9", 438.230, 147.660],
  ["M9", 438.230, 151.660],
]
VSS = [
  ["M9", 52.930, 14.660],
  ["M9", 52.930, 18.660],
  ["M9", 52.930, 22.660],
  ["M9", 52.930, 26.660],
  ["M9", 43.080, 14.660],
  ["M9", 43.080, 18.660],
  ["M9", 43.080, 22.660],
  ["M9", 43.080, 26.660],
  ["M9", 102.930, 14.660],
  ["M9", 102.930, 18.660],
  ["M9", 102.930, 22.660],
  ["M9", 102.930, 26.660],
  ["M9", 93.080, 14.660],
  ["M9", 93.080, 18.660],
  ["M9", 93.080, 22.660],
  ["M9", 93.080, 26.660],
  ["M9", 152.930, 14.660],
  ["M9", 152.930, 18.660],
  ["M9", 152.930, 22.660],
  ["M9", 152.930, 26.660],
  ["M9", 143.080, 14.660],
  ["M9", 143.080, 18.660],
  ["M9", 143.080, 22.660],
  ["M9", 143.080, 26.660],
  ["M9", 202.930, 14.660],
  ["M9", 202.930, 18.660],
  ["M9", 202.930, 22.660],
  ["M9", 202.930, 26.660],
  ["M9", 193.080, 14.660],
  ["M9", 193.080, 18.660],
  ["M9", 193.080, 22.660],
  ["M9", 193.080, 26.660],
  ["M9", 252.930, 14.660],
  ["M9", 252.930, 18.660],
  ["M9", 252.930, 22.660],
  ["M9", 252.930, 26.660],
  ["M9", 243.080, 14.660],
  ["M9", 243.080, 18.660],
  ["M9", 243.080, 22.660],
  ["M9", 243.080, 26.660],
  ["M9", 302.930, 14.660],
  ["M9", 302.930, 18.660],
  ["M9", 302.930, 22.660],
  ["M9", 302.930, 26.660],
  ["M9", 293.080, 14.660],
  ["M9", 293.080, 18.660],
  ["M9", 293.080, 22.660],
  ["M9", 293.080, 26.660],
  ["M9", 352.930, 14.660],
  ["M9", 352.930, 18.660],
  ["M9", 352.930, 22.660],
  ["M9", 352.930, 26.660],
  ["M9", 343.080, 14.660],
  ["M9", 343.080, 18.660],
  ["M9", 343.080, 22.660],
  ["M9", 343.080, 26.660],
  ["M9", 402.930, 14.660],
  ["M9", 402.930, 18.660],
  ["M9", 402.930, 22.660],
  ["M9", 402.930, 26.660],
  ["M9", 393.080, 14.660],
  ["M9", 393.080, 18.660],
  ["M9", 393.080, 22.660],
  ["M9", 393.080, 26.660],
  ["M9", 452.930, 14.660],
  ["M9", 452.930, 18.660],
  ["M9", 452.930, 22.660],
  ["M9", 452.930, 26.660],
  ["M9", 443.080, 14.660],
  ["M9", 443.080, 18.660],
  ["M9", 443.080, 22.660],
  ["M9", 443.080, 26.660],
  ["M9", 23.080, 39.660],
  ["M9", 23.080, 43.660],
  ["M9", 23.080, 47.660],
  ["M9", 23.080, 51.660],
  ["M9", 13.230, 39.660],
  ["M9", 13.230, 43.660],
  ["M9", 13.230, 47.660],
  ["M9", 13.230, 51.660],
  ["M9", 73.080, 39.660],
  ["M9", 73.080, 43.660],
  ["M9", 73.080, 47.660],
  ["M9", 73.080, 51.660],
  ["M9", 63.230, 39.660],
  ["M9", 63.230, 43.660],
  ["M9", 63.230, 47.660],
  ["M9", 63.230, 51.660],
  ["M9", 123.080, 39.660],
  ["M9", 123.080, 43.660],
  ["M9", 123.080, 47.660],
  ["M9", 123.080, 51.660],
  ["M9", 113.230, 39.660],
  ["M9", 113.230, 43.660],
  ["M9", 113.230, 47.660],
  ["M9", 113.230, 51.660],
  ["M9", 173.080, 39.660],
  ["M9", 173.080, 43.660],
  ["M9", 173.080, 47.660],
  ["M9", 173.080, 51.660],
  ["M9", 163.230, 39.660],
  ["M9", 163.230, 43.660],
  ["M9", 163.230, 47.660],
  ["M9", 163.230, 51.660],
  ["M9", 223.080, 39.660],
  ["M9", 223.080, 43.660],
  ["M9", 223.080, 47.660],
  ["M9", 223.080, 51.660],
  ["M9", 213.230, 39.660],
  ["M9", 213.230, 43.660],
  ["M9", 213.230, 47.660],
  ["M9", 213.230, 51.660],
  ["M9", 273.080, 39.660],
  ["M9", 273.080, 43.660],
  ["M9", 273.080, 47.660],
  ["M9", 273.080, 51.660],
  ["M9", 263.230, 39.660],
  ["M9", 263.230, 43.660],
  ["M9", 263.230, 47.660],
  ["M9", 263.230, 51.660],
  ["M9", 323.080, 39.660],
  ["M9", 323.080, 43.660],
  ["M9", 323.080, 47.660],
  ["M9", 323.080, 51.660],
  ["M9", 313.230, 39.660],
  ["M9", 313.230, 43.660],
  ["M9", 313.230, 47.660],
  ["M9", 313.230, 51.660],
  ["M9", 373.080, 39.660],
  ["M9", 373.080, 43.660],
  ["M9", 373.080, 47.660],
  ["M9", 373.080, 51.660],
  ["M9", 363.230, 39.660],
  ["M9", 363.230, 43.660],
  ["M9", 363.230, 47.660],
  ["M9", 363.230, 51.660],
  ["M9", 423.080, 39.660],
  ["M9", 423.080, 43.660],
  ["M9", 423.080, 47.660],
  ["M9", 423.080, 51.660],
  ["M9", 413.230, 39.660],
  ["M9", 413.230, 43.660],
  ["M9", 413.230, 47.660],
  ["M9", 413.230, 51.660],
  ["M9", 473.080, 39.660],
  ["M9", 473.080, 43.660],
  ["M9", 473.080, 47.660],
  ["M9", 473.080, 51.660],
  ["M9", 463.230, 39.660],
  ["M9", 463.230, 43.660],
  ["M9", 463.230, 47.660],
  ["M9", 463.230, 51.660],
  ["M9", 52.930, 64.660],
  ["M9", 52.930, 68.660],
  ["M9", 52.930, 72.660],
  ["M9", 52.930, 76.660],
  ["M9", 43.080, 64.660],
  ["M9", 43.080, 68.660],
  ["M9", 43.080, 72.660],
  ["M9", 43.080, 76.660],
  ["M9", 102.930, 64.660],
  ["M9", 102.930, 68.660],
  ["M9", 102.930, 72.660],
  ["M9", 102.930, 76.660],
  ["M9", 93.080, 64.660],
  ["M9", 93.080, 68.660],
  ["M9", 93.080, 72.660],
  ["M9", 93.080, 76.660],
  ["M9", 152.930, 64.660],
  ["M9", 152.930, 68.660],
  ["M9", 152.930, 72.660],
  ["M9", 152.930, 76.660],
  ["M9", 143.080, 64.660],
  ["M9", 143.080, 68.660],
  ["M9", 143.080, 72.660],
  ["M9", 143.080, 76.660],
  ["M9", 202.930, 64.660],
  ["M9", 202.930, 68.660],
  ["M9", 202.930, 72.660],
  ["M9", 202.930, 76.660],
  ["M9", 193.080, 64.660],
  ["M9", 193.080, 68.660],
  ["M9", 193.080, 72.660],
  ["M9", 193.080, 76.660],
  ["M9", 252.930, 64.660],
  ["M9", 252.930, 68.660],
  ["M9", 252.930, 72.660],
  ["M9", 252.930, 76.660],
  ["M9", 243.080, 64.660],
  ["M9", 243.080, 68.660],
  ["M9", 243.080, 72.660],
  ["M9", 243.080, 76.660],
  ["M9", 302.930, 64.660],
  ["M9", 302.930, 68.660],
  ["M9", 302.930, 72.660],
  ["M9", 302.930, 76.660],
  ["M9", 293.080, 64.660],
  ["M9", 293.080, 68.660],
  ["M9", 293.080, 72.660],
  ["M9", 293.080, 76.660],
  ["M9", 352.930, 64.660],
  ["M9", 352.930, 68.660],
  ["M9", 352.930, 72.660],
  ["M9", 352.930, 76.660],
  ["M9", 343.080, 64.660],
  ["M9", 343.080, 68.660],
  ["M9", 343.080, 72.660],
  ["M9", 343.080, 76.660],
  ["M9", 402.930, 64.660],
  ["M9", 402.930, 68.660],
  ["M9", 402.930, 72.660],
  ["M9", 402.930, 76.660],
  ["M9", 393.080, 64.660],
  ["M9", 393.080, 68.660],
  ["M9", 393.080, 72.660],
  ["M9", 393.080, 76.660],
  ["M9", 452.930, 64.660],
  ["M9", 452.930, 68.660],
  ["M9", 452.930, 72.660],
  ["M9", 452.930, 76.660],
  ["M9", 443.080, 64.660],
  ["M9", 443.080, 68.660],
  ["M9", 443.080, 72.660],
  ["M9", 443.080, 76.660],
  ["M9", 23.080, 89.660],
  ["M9", 23.080, 93.660],
  ["M9", 23.080, 97.660],
  ["M9", 23.080, 101.660],
  ["M9", 13.230, 89.660],
  ["M9", 13.230, 93.660],
  ["M9", 13.230, 97.660],
  ["M9", 13.230, 101.660],
  ["M9", 73.080, 89.660],
  ["M9", 73.080, 93.660],
  ["M9", 73.080, 97.660],
  ["M9", 73.080, 101.660],
  ["M9", 63.230, 89.660],
  ["M9", 63.230, 93.660],
  ["M9", 63.230, 97.660],
  ["M9", 63.230, 101.660],
  ["M9", 123.080, 89.660],
  ["M9", 123.080, 93.660],
  ["M9", 123.080, 97.660],
  ["M9", 123.080, 101.660],
  ["M9", 113.230, 89.660],
  ["M9", 113.230, 93.660],
  ["M9", 113.230, 97.660],
  ["M9", 113.230, 101.660],
  ["M9", 173.080, 89.660],
  ["M9", 173.080, 93.660],
  ["M9", 173.080, 97.660],
  ["M9", 173.080, 101.660],
  ["M9", 163.230, 89.660],
  ["M9", 163.230, 93.660],
  ["M9", 163.230, 97.660],
  ["M9", 163.230, 101.660],
  ["M9", 223.080, 89.660],
  ["M9", 223.080, 93.660],
  ["M9", 223.080, 97.660],
  ["M9", 223.080, 101.660],
  ["M9", 213.230, 89.660],
  ["M9", 213.230, 93.660],
  ["M9", 213.230, 97.660],
  ["M9", 213.230, 101.660],
  ["M9", 273.080, 89.660],
  ["M9", 273.080, 93.660],
  ["M9", 273.080, 97.660],
  ["M9", 273.080, 101.660],
  ["M9", 263.230, 89.660],
  ["M9", 263.230, 93.660],
  ["M9", 263.230, 97.660],
  ["M9", 263.230, 101.660],
  ["M9", 323.080, 89.660],
  ["M9", 323.080, 93.660],
  ["M9", 323.080, 97.660],
  ["M9", 323.080, 101.660],
  ["M9", 313.230, 89.660],
  ["M9", 313.230, 93.660],
  ["M9", 313.230, 97.660],
  ["M9", 313.230, 101.660],
  ["M9", 373.080, 89.660],
  ["M9", 373.080, 93.660],
  ["M9", 373.080, 97.660],
  ["M9", 373.080, 101.660],
  ["M9", 363.230, 89.660],
  ["M9", 363.230, 93.660],
  ["M9", 363.230, 97.660],
  ["M9", 363.230, 101.660],
  ["M9", 423.080, 89.660],
  ["M9", 423.080, 93.660],
  ["M9", 423.080, 97.660],
  ["M9", 423.080, 101.660],
  ["M9", 413.230, 89.660],
  ["M9", 413.230, 93.660],
  ["M9", 413.230, 97.660],
  ["M9", 413.230, 101.660],
  ["M9", 473.080, 89.660],
  ["M9", 473.080, 93.660],
  ["M9", 473.080, 97.660],
  ["M9", 473.080, 101.660],
  ["M9", 463.230, 89.660],
  ["M9", 463.230, 93.660],
  ["M9", 463.230, 97.660],
  ["M9", 463.230, 101.660],
  ["M9", 52.930, 114.660],
  ["M9", 52.930, 118.660],
  ["M9", 52.930, 122.660],
  ["M9", 52.930, 126.660],
  ["M9", 43.080, 114.660],
  ["M9", 43.080, 118.660],
  ["M9", 43.080, 122.660],
  ["M9", 43.080, 126.660],
  ["M9", 102.930, 114.660],
  ["M9", 102.930, 118.660],
  ["M9", 102.930, 122.660],
  ["M9", 102.930, 126.660],
  ["M9", 93.080, 114.660],
  ["M9", 93.080, 118.660],
  ["M9", 93.080, 122.660],
  ["M9", 93.080, 126.660],
  ["M9", 152.930, 114.660],
  ["M9", 152.930, 118.660],
  ["M9", 152.930, 122.660],
  ["M9", 152.930, 126.660],
  ["M9", 143.080, 114.660],
  ["M9", 143.080, 118.660],
  ["M9", 143.080, 122.660],
  ["M9", 143.080, 126.660],
  ["M9", 202.930, 114.660],
  ["M9", 202.930, 118.660],
  ["M9", 202.930, 122.660],
  ["M9", 202.930, 126.660],
  ["M9", 193.080, 114.660],
  ["M9", 193.080, 118.660],
  ["M9", 193.080, 122.660],
  ["M9", 193.080, 126.660],
  ["M9", 252.930, 114.660],
  ["M9", 252.930, 118.660],
  ["M9", 252.930, 122.660],
  ["M9", 252.930, 126.660],
  ["M9", 243.080, 114.660],
  ["M9", 243.080, 118.660],
  ["M9", 243.080, 122.660],
  ["M9", 243.080, 126.660],
  ["M9", 302.930, 114.660],
  ["M9", 302.930, 118.660],
  ["M9", 302.930, 122.660],
  ["M9", 302.930, 126.660],
  ["M9", 293.080, 114.660],
  ["M9", 293.080, 118.660],
  ["M9", 293.080, 122.660],
  ["M9", 293.080, 126.660],
  ["M9", 352.930, 114.660],
  ["M9", 352.930, 118.660],
  ["M9", 352.930, 122.660],
  ["M9", 352.930, 126.660],
  ["M9", 343.080, 114.660],
  ["M9", 343.080, 118.660],
  ["M9", 343.080, 122.660],
  ["M9", 343.080, 126.660],
  ["M9", 402.930, 114.660],
  ["M9", 402.930, 118.660],
  ["M9", 402.930, 122.660],
  ["M9", 402.930, 126.660],
  ["M9", 393.080, 114.660],
  ["M9", 393.080, 118.660],
  ["M9", 393.080, 122.660],
  ["M9", 393.080, 126.660],
  ["M9", 452.930, 114.660],
  ["M9", 452.930, 118.660],
  ["M9", 452.930, 122.660],
  ["M9", 452.930, 126.660],
  ["M9", 443.080, 114.660],
  ["M9", 443.080, 118.660],
  ["M9", 443.080, 122.660],
  ["M9", 443.080, 126.660],
  ["M9", 23.080, 139.660],
  ["M9", 23.080, 143.660],
  ["M9", 23.080, 147.660],
  ["M9", 23.080, 151.660],
  ["M9", 13.230, 139.660],
  ["M9", 13.230, 143.660],
  ["M9", 13.230, 147.660],
  ["M9", 13.230, 151.660],
  ["M9", 73.080, 139.660],
  ["M9", 73.080, 143.660],
  ["M9", 73.080, 147.660],
  ["M9", 73.080, 151.660],
  ["M9", 63.230, 139.660],
  ["M9", 63.230, 143.660],
  ["M9", 63.230, 147.660],
  ["M9", 63.230, 151.660],
  ["M9", 123.080, 139.660],
  ["M9", 123.080, 143.660],
  ["M9", 123.080, 147.660],
  ["M9", 123.080, 151.660],
  ["M9", 113.230, 139.660],
  ["M9", 113.230, 143.660],
  ["M9", 113.230, 147.660],
  ["M9", 113.230, 151.660],
  ["M9", 173.080, 139.660],
  ["M9", 173.080, 143.660],
  ["M9", 173.080, 147.660],
  ["M9", 173.080, 151.660],
  ["M9", 163.230, 139.660],
  ["M9", 163.230, 143.660],
  ["M9", 163.230, 147.660],
  ["M9", 163.230, 151.660],
  ["M9", 223.080, 139.660],
  ["M9", 223.080, 143.660],
  ["M9", 223.080, 147.660],
  ["M9", 223.080, 151.660],
  ["M9", 213.230, 139.660],
  ["M9", 213.230, 143.660],
  ["M9", 213.230, 147.660],
  ["M9", 213.230, 151.660],
  ["M9", 273.080, 139.660],
  ["M9", 273.080, 143.660],
  ["M9", 273.080, 147.660],
  ["M9", 273.080, 151.660],
  ["M9", 263.230, 139.660],
  ["M9", 263.230, 143.660],
  ["M9", 263.230, 147.660],
  ["M9", 263.230, 151.660],
  ["M9", 323.080, 139.660],
  ["M9", 323.080, 143.660],
  ["M9", 323.080, 147.660],
  ["M9", 323.080, 151.660],
  ["M9", 313.230, 139.660],
  ["M9", 313.230, 143.660],
  ["M9", 313.230, 147.660],
  ["M9", 313.230, 151.660],
  ["M9", 373.080, 139.660],
  ["M9", 373.080, 143.660],
  ["M9", 373.080, 147.660],
  ["M9", 373.080, 151.660],
  ["M9", 363.230, 139.660],
  ["M9", 363.230, 143.660],
  ["M9", 363.230, 147.660],
  ["M9", 363.230, 151.660],
  ["M9", 423.080, 139.660],
  ["M9", 423.080, 143.660],
  ["M9", 423.080, 147.660],
  ["M9", 423.080, 151.660],
  ["M9", 413.230, 139.660],
  ["M9", 413.230, 143.660],
  ["M9", 413.230, 147.660],
  ["M9", 413.230, 151.660],
  ["M9", 473.080, 139.660],
  ["M9", 473.080, 143.660],
  ["M9", 473.080, 147.660],
  ["M9", 473.080, 151.660],
  ["M9", 463.230, 139.660],
  ["M9", 463.230, 143.660],
  ["M9", 463.230, 147.660],
  ["M9", 463.230, 151.660],
]
