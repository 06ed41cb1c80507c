# Feed points of the slice's supplies for the static IR-drop check: each crossing of
# the top's M8 straps over the slice's M5 straps, as placed in g_channel[1].u_slice.
# Written by flow/lib/feed_points.py from the top's floorplan and the slice's DEF; do not edit.
[power.sources]
VDD = [
  ["M5", 0.492, 5.874],
  ["M5", 5.892, 5.874],
  ["M5", 11.292, 5.874],
  ["M5", 16.692, 5.874],
  ["M5", 22.092, 5.874],
  ["M5", 27.492, 5.874],
  ["M5", 32.892, 5.874],
  ["M5", 38.292, 5.874],
  ["M5", 43.692, 5.874],
  ["M5", 49.092, 5.874],
  ["M5", 54.492, 5.874],
  ["M5", 59.892, 5.874],
  ["M5", 65.292, 5.874],
  ["M5", 70.692, 5.874],
  ["M5", 76.092, 5.874],
  ["M5", 81.492, 5.874],
  ["M5", 86.892, 5.874],
  ["M5", 92.292, 5.874],
  ["M5", 97.692, 5.874],
  ["M5", 103.092, 5.874],
  ["M5", 108.492, 5.874],
  ["M5", 113.892, 5.874],
  ["M5", 119.292, 5.874],
  ["M5", 124.692, 5.874],
  ["M5", 130.092, 5.874],
  ["M5", 135.492, 5.874],
  ["M5", 140.892, 5.874],
  ["M5", 146.292, 5.874],
  ["M5", 151.692, 5.874],
  ["M5", 157.092, 5.874],
  ["M5", 162.492, 5.874],
  ["M5", 167.892, 5.874],
  ["M5", 173.292, 5.874],
  ["M5", 0.492, 16.870],
  ["M5", 5.892, 16.870],
  ["M5", 11.292, 16.870],
  ["M5", 16.692, 16.870],
  ["M5", 22.092, 16.870],
  ["M5", 27.492, 16.870],
  ["M5", 32.892, 16.870],
  ["M5", 38.292, 16.870],
  ["M5", 43.692, 16.870],
  ["M5", 49.092, 16.870],
  ["M5", 54.492, 16.870],
  ["M5", 59.892, 16.870],
  ["M5", 65.292, 16.870],
  ["M5", 70.692, 16.870],
  ["M5", 76.092, 16.870],
  ["M5", 81.492, 16.870],
  ["M5", 86.892, 16.870],
  ["M5", 92.292, 16.870],
  ["M5", 97.692, 16.870],
  ["M5", 103.092, 16.870],
  ["M5", 108.492, 16.870],
  ["M5", 113.892, 16.870],
  ["M5", 119.292, 16.870],
  ["M5", 124.692, 16.870],
  ["M5", 130.092, 16.870],
  ["M5", 135.492, 16.870],
  ["M5", 140.892, 16.870],
  ["M5", 146.292, 16.870],
  ["M5", 151.692, 16.870],
  ["M5", 157.092, 16.870],
  ["M5", 162.492, 16.870],
  ["M5", 167.892, 16.870],
  ["M5", 173.292, 16.870],
  ["M5", 0.492, 27.866],
  ["M5", 5.892, 27.866],
  ["M5", 11.292, 27.866],
  ["M5", 16.692, 27.866],
  ["M5", 22.092, 27.866],
  ["M5", 27.492, 27.866],
  ["M5", 32.892, 27.866],
  ["M5", 38.292, 27.866],
  ["M5", 43.692, 27.866],
  ["M5", 49.092, 27.866],
  ["M5", 54.492, 27.866],
  ["M5", 59.892, 27.866],
  ["M5", 65.292, 27.866],
  ["M5", 70.692, 27.866],
  ["M5", 76.092, 27.866],
  ["M5", 81.492, 27.866],
  ["M5", 86.892, 27.866],
  ["M5", 92.292, 27.866],
  ["M5", 97.692, 27.866],
  ["M5", 103.092, 27.866],
  ["M5", 108.492, 27.866],
  ["M5", 113.892, 27.866],
  ["M5", 119.292, 27.866],
  ["M5", 124.692, 27.866],
  ["M5", 130.092, 27.866],
  ["M5", 135.492, 27.866],
  ["M5", 140.892, 27.866],
  ["M5", 146.292, 27.866],
  ["M5", 151.692, 27.866],
  ["M5", 157.092, 27.866],
  ["M5", 162.492, 27.866],
  ["M5", 167.892, 27.866],
  ["M5", 173.292, 27.866],
  ["M5", 0.492, 38.862],
  ["M5", 5.892, 38.862],
  ["M5", 11.292, 38.862],
  ["M5", 16.692, 38.862],
  ["M5", 22.092, 38.862],
  ["M5", 27.492, 38.862],
  ["M5", 32.892, 38.862],
  ["M5", 38.292, 38.862],
  ["M5", 43.692, 38.862],
  ["M5", 49.092, 38.862],
  ["M5", 54.492, 38.862],
  ["M5", 59.892, 38.862],
  ["M5", 65.292, 38.862],
  ["M5", 70.692, 38.862],
  ["M5", 76.092, 38.862],
  ["M5", 81.492, 38.862],
  ["M5", 86.892, 38.862],
  ["M5", 92.292, 38.862],
  ["M5", 97.692, 38.862],
  ["M5", 103.092, 38.862],
  ["M5", 108.492, 38.862],
  ["M5", 113.892, 38.862],
  ["M5", 119.292, 38.862],
  ["M5", 124.692, 38.862],
  ["M5", 130.092, 38.862],
  ["M5", 135.492, 38.862],
  ["M5", 140.892, 38.862],
  ["M5", 146.292, 38.862],
  ["M5", 151.692, 38.862],
  ["M5", 157.092, 38.862],
  ["M5", 162.492, 38.862],
  ["M5", 167.892, 38.862],
  ["M5", 173.292, 38.862],
  ["M5", 0.492, 49.858],
  ["M5", 5.892, 49.858],
  ["M5", 11.292, 49.858],
  ["M5", 16.692, 49.858],
  ["M5", 22.092, 49.858],
  ["M5", 27.492, 49.858],
  ["M5", 32.892, 49.858],
  ["M5", 38.292, 49.858],
  ["M5", 43.692, 49.858],
  ["M5", 49.092, 49.858],
  ["M5", 54.492, 49.858],
  ["M5", 59.892, 49.858],
  ["M5", 65.292, 49.858],
  ["M5", 70.692, 49.858],
  ["M5", 76.092, 49.858],
  ["M5", 81.492, 49.858],
  ["M5", 86.892, 49.858],
  ["M5", 92.292, 49.858],
  ["M5", 97.692, 49.858],
  ["M5", 103.092, 49.858],
  ["M5", 108.492, 49.858],
  ["M5", 113.892, 49.858],
  ["M5", 119.292, 49.858],
  ["M5", 124.692, 49.858],
  ["M5", 130.092, 49.858],
  ["M5", 135.492, 49.858],
  ["M5", 140.892, 49.858],
  ["M5", 146.292, 49.858],
  ["M5", 151.692, 49.858],
  ["M5", 157.092, 49.858],
  ["M5", 162.492, 49.858],
  ["M5", 167.892, 49.858],
  ["M5", 173.292, 49.858],
  ["M5", 0.492, 60.854],
  ["M5", 5.892, 60.854],
  ["M5", 11.292, 60.854],
  ["M5", 16.692, 60.854],
  ["M5", 22.092, 60.854],
  ["M5", 27.492, 60.854],
  ["M5", 32.892, 60.854],
  ["M5", 38.292, 60.854],
  ["M5", 43.692, 60.854],
  ["M5", 49.092, 60.854],
  ["M5", 54.492, 60.854],
  ["M5", 59.892, 60.854],
  ["M5", 65.292, 60.854],
  ["M5", 70.692, 60.854],
  ["M5", 76.092, 60.854],
  ["M5", 81.492, 60.854],
  ["M5", 86.892, 60.854],
  ["M5", 92.292, 60.854],
  ["M5", 97.692, 60.854],
  ["M5", 103.092, 60.854],
  ["M5", 108.492, 60.854],
  ["M5", 113.892, 60.854],
  ["M5", 119.292, 60.854],
  ["M5", 124.692, 60.854],
  ["M5", 130.092, 60.854],
  ["M5", 135.492, 60.854],
  ["M5", 140.892, 60.854],
  ["M5", 146.292, 60.854],
  ["M5", 151.692, 60.854],
  ["M5", 157.092, 60.854],
  ["M5", 162.492, 60.854],
  ["M5", 167.892, 60.854],
  ["M5", 173.292, 60.854],
  ["M5", 0.492, 71.850],
  ["M5", 5.892, 71.850],
  ["M5", 11.292, 71.850],
  ["M5", 16.692, 71.850],
  ["M5", 22.092, 71.850],
  ["M5", 27.492, 71.850],
  ["M5", 32.892, 71.850],
  ["M5", 38.292, 71.850],
  ["M5", 43.692, 71.850],
  ["M5", 49.092, 71.850],
  ["M5", 54.492, 71.850],
  ["M5", 59.892, 71.850],
  ["M5", 65.292, 71.850],
  ["M5", 70.692, 71.850],
  ["M5", 76.092, 71.850],
  ["M5", 81.492, 71.850],
  ["M5", 86.892, 71.850],
  ["M5", 92.292, 71.850],
  ["M5", 97.692, 71.850],
  ["M5", 103.092, 71.850],
  ["M5", 108.492, 71.850],
  ["M5", 113.892, 71.850],
  ["M5", 119.292, 71.850],
  ["M5", 124.692, 71.850],
  ["M5", 130.092, 71.850],
  ["M5", 135.492, 71.850],
  ["M5", 140.892, 71.850],
  ["M5", 146.292, 71.850],
  ["M5", 151.692, 71.850],
  ["M5", 157.092, 71.850],
  ["M5", 162.492, 71.850],
  ["M5", 167.892, 71.850],
  ["M5", 173.292, 71.850],
  ["M5", 0.492, 82.846],
  ["M5", 5.892, 82.846],
  ["M5", 11.292, 82.846],
  ["M5", 16.692, 82.846],
  ["M5", 22.092, 82.846],
  ["M5", 27.492, 82.846],
  ["M5", 32.892, 82.846],
  ["M5", 38.292, 82.846],
  ["M5", 43.692, 82.846],
  ["M5", 49.092, 82.846],
  ["M5", 54.492, 82.846],
  ["M5", 59.892, 82.846],
  ["M5", 65.292, 82.846],
  ["M5", 70.692, 82.846],
  ["M5", 76.092, 82.846],
  ["M5", 81.492, 82.846],
  ["M5", 86.892, 82.846],
  ["M5", 92.292, 82.846],
  ["M5", 97.692, 82.846],
  ["M5", 103.092, 82.846],
  ["M5", 108.492, 82.846],
  ["M5", 113.892, 82.846],
  ["M5", 119.292, 82.846],
  ["M5", 124.692, 82.846],
  ["M5", 130.092, 82.846],
  ["M5", 135.492, 82.846],
  ["M5", 140.892, 82.846],
  ["M5", 146.292, 82.846],
  ["M5", 151.692, 82.846],
  ["M5", 157.092, 82.846],
  ["M5", 162.492, 82.846],
  ["M5", 167.892, 82.846],
  ["M5", 173.292, 82.846],
  ["M5", 0.492, 93.842],
  ["M5", 5.892, 93.842],
  ["M5", 11.292, 93.842],
  ["M5", 16.692, 93.842],
  ["M5", 22.092, 93.842],
  ["M5", 27.492, 93.842],
  ["M5", 32.892, 93.842],
  ["M5", 38.292, 93.842],
  ["M5", 43.692, 93.842],
  ["M5", 49.092, 93.842],
  ["M5", 54.492, 93.842],
  ["M5", 59.892, 93.842],
  ["M5", 65.292, 93.842],
  ["M5", 70.692, 93.842],
  ["M5", 76.092, 93.842],
  ["M5", 81.492, 93.842],
  ["M5", 86.892, 93.842],
  ["M5", 92.292, 93.842],
  ["M5", 97.692, 93.842],
  ["M5", 103.092, 93.842],
  ["M5", 108.492, 93.842],
  ["M5", 113.892, 93.842],
  ["M5", 119.292, 93.842],
  ["M5", 124.692, 93.842],
  ["M5", 130.092, 93.842],
  ["M5", 135.492, 93.842],
  ["M5", 140.892, 93.842],
  ["M5", 146.292, 93.842],
  ["M5", 151.692, 93.842],
  ["M5", 157.092, 93.842],
  ["M5", 162.492, 93.842],
  ["M5", 167.892, 93.842],
  ["M5", 173.292, 93.842],
  ["M5", 0.492, 104.838],
  ["M5", 5.892, 104.838],
  ["M5", 11.292, 104.838],
  ["M5", 16.692, 104.838],
  ["M5", 22.092, 104.838],
  ["M5", 27.492, 104.838],
  ["M5", 32.892, 104.838],
  ["M5", 38.292, 104.838],
  ["M5", 43.692, 104.838],
  ["M5", 49.092, 104.838],
  ["M5", 54.492, 104.838],
  ["M5", 59.892, 104.838],
  ["M5", 65.292, 104.838],
  ["M5", 70.692, 104.838],
  ["M5", 76.092, 104.838],
  ["M5", 81.492, 104.838],
  ["M5", 86.892, 104.838],
  ["M5", 92.292, 104.838],
  ["M5", 97.692, 104.838],
  ["M5", 103.092, 104.838],
  ["M5", 108.492, 104.838],
  ["M5", 113.892, 104.838],
  ["M5", 119.292, 104.838],
  ["M5", 124.692, 104.838],
  ["M5", 130.092, 104.838],
  ["M5", 135.492, 104.838],
  ["M5", 140.892, 104.838],
  ["M5", 146.292, 104.838],
  ["M5", 151.692, 104.838],
  ["M5", 157.092, 104.838],
  ["M5", 162.492, 104.838],
  ["M5", 167.892, 104.838],
  ["M5", 173.292, 104.838],
]

VSS = [
  ["M5", 0.300, 0.376],
  ["M5", 5.700, 0.376],
  ["M5", 11.100, 0.376],
  ["M5", 16.500, 0.376],
  ["M5", 21.900, 0.376],
  ["M5", 27.300, 0.376],
  ["M5", 32.700, 0.376],
  ["M5", 38.100, 0.376],
  ["M5", 43.500, 0.376],
  ["M5", 48.900, 0.376],
  ["M5", 54.300, 0.376],
  ["M5", 59.700, 0.376],
  ["M5", 65.100, 0.376],
  ["M5", 70.500, 0.376],
  ["M5", 75.900, 0.376],
  ["M5", 81.300, 0.376],
  ["M5", 86.700, 0.376],
  ["M5", 92.100, 0.376],
  ["M5", 97.500, 0.376],
  ["M5", 102.900, 0.376],
  ["M5", 108.300, 0.376],
  ["M5", 113.700, 0.376],
  ["M5", 119.100, 0.376],
  ["M5", 124.500, 0.376],
  ["M5", 129.900, 0.376],
  ["M5", 135.300, 0.376],
  ["M5", 140.700, 0.376],
  ["M5", 146.100, 0.376],
  ["M5", 151.500, 0.376],
  ["M5", 156.900, 0.376],
  ["M5", 162.300, 0.376],
  ["M5", 167.700, 0.376],
  ["M5", 173.100, 0.376],
  ["M5", 0.300, 11.372],
  ["M5", 5.700, 11.372],
  ["M5", 11.100, 11.372],
  ["M5", 16.500, 11.372],
  ["M5", 21.900, 11.372],
  ["M5", 27.300, 11.372],
  ["M5", 32.700, 11.372],
  ["M5", 38.100, 11.372],
  ["M5", 43.500, 11.372],
  ["M5", 48.900, 11.372],
  ["M5", 54.300, 11.372],
  ["M5", 59.700, 11.372],
  ["M5", 65.100, 11.372],
  ["M5", 70.500, 11.372],
  ["M5", 75.900, 11.372],
  ["M5", 81.300, 11.372],
  ["M5", 86.700, 11.372],
  ["M5", 92.100, 11.372],
  ["M5", 97.500, 11.372],
  ["M5", 102.900, 11.372],
  ["M5", 108.300, 11.372],
  ["M5", 113.700, 11.372],
  ["M5", 119.100, 11.372],
  ["M5", 124.500, 11.372],
  ["M5", 129.900, 11.372],
  ["M5", 135.300, 11.372],
  ["M5", 140.700, 11.372],
  ["M5", 146.100, 11.372],
  ["M5", 151.500, 11.372],
  ["M5", 156.900, 11.372],
  ["M5", 162.300, 11.372],
  ["M5", 167.700, 11.372],
  ["M5", 173.100, 11.372],
  ["M5", 0.300, 22.368],
  ["M5", 5.700, 22.368],
  ["M5", 11.100, 22.368],
  ["M5", 16.500, 22.368],
  ["M5", 21.900, 22.368],
  ["M5", 27.300, 22.368],
  ["M5", 32.700, 22.368],
  ["M5", 38.100, 22.368],
  ["M5", 43.500, 22.368],
  ["M5", 48.900, 22.368],
  ["M5", 54.300, 22.368],
  ["M5", 59.700, 22.368],
  ["M5", 65.100, 22.368],
  ["M5", 70.500, 22.368],
  ["M5", 75.900, 22.368],
  ["M5", 81.300, 22.368],
  ["M5", 86.700, 22.368],
  ["M5", 92.100, 22.368],
  ["M5", 97.500, 22.368],
  ["M5", 102.900, 22.368],
  ["M5", 108.300, 22.368],
  ["M5", 113.700, 22.368],
  ["M5", 119.100, 22.368],
  ["M5", 124.500, 22.368],
  ["M5", 129.900, 22.368],
  ["M5", 135.300, 22.368],
  ["M5", 140.700, 22.368],
  ["M5", 146.100, 22.368],
  ["M5", 151.500, 22.368],
  ["M5", 156.900, 22.368],
  ["M5", 162.300, 22.368],
  ["M5", 167.700, 22.368],
  ["M5", 173.100, 22.368],
  ["M5", 0.300, 33.364],
  ["M5", 5.700, 33.364],
  ["M5", 11.100, 33.364],
  ["M5", 16.500, 33.364],
  ["M5", 21.900, 33.364],
  ["M5", 27.300, 33.364],
  ["M5", 32.700, 33.364],
  ["M5", 38.100, 33.364],
  ["M5", 43.500, 33.364],
  ["M5", 48.900, 33.364],
  ["M5", 54.300, 33.364],
  ["M5", 59.700, 33.364],
  ["M5", 65.100, 33.364],
  ["M5", 70.500, 33.364],
  ["M5", 75.900, 33.364],
  ["M5", 81.300, 33.364],
  ["M5", 86.700, 33.364],
  ["M5", 92.100, 33.364],
  ["M5", 97.500, 33.364],
  ["M5", 102.900, 33.364],
  ["M5", 108.300, 33.364],
  ["M5", 113.700, 33.364],
  ["M5", 119.100, 33.364],
  ["M5", 124.500, 33.364],
  ["M5", 129.900, 33.364],
  ["M5", 135.300, 33.364],
  ["M5", 140.700, 33.364],
  ["M5", 146.100, 33.364],
  ["M5", 151.500, 33.364],
  ["M5", 156.900, 33.364],
  ["M5", 162.300, 33.364],
  ["M5", 167.700, 33.364],
  ["M5", 173.100, 33.364],
  ["M5", 0.300, 44.360],
  ["M5", 5.700, 44.360],
  ["M5", 11.100, 44.360],
  ["M5", 16.500, 44.360],
  ["M5", 21.900, 44.360],
  ["M5", 27.300, 44.360],
  ["M5", 32.700, 44.360],
  ["M5", 38.100, 44.360],
  ["M5", 43.500, 44.360],
  ["M5", 48.900, 44.360],
  ["M5", 54.300, 44.360],
  ["M5", 59.700, 44.360],
  ["M5", 65.100, 44.360],
  ["M5", 70.500, 44.360],
  ["M5", 75.900, 44.360],
  ["M5", 81.300, 44.360],
  ["M5", 86.700, 44.360],
  ["M5", 92.100, 44.360],
  ["M5", 97.500, 44.360],
  ["M5", 102.900, 44.360],
  ["M5", 108.300, 44.360],
  ["M5", 113.700, 44.360],
  ["M5", 119.100, 44.360],
  ["M5", 124.500, 44.360],
  ["M5", 129.900, 44.360],
  ["M5", 135.300, 44.360],
  ["M5", 140.700, 44.360],
  ["M5", 146.100, 44.360],
  ["M5", 151.500, 44.360],
  ["M5", 156.900, 44.360],
  ["M5", 162.300, 44.360],
  ["M5", 167.700, 44.360],
  ["M5", 173.100, 44.360],
  ["M5", 0.300, 55.356],
  ["M5", 5.700, 55.356],
  ["M5", 11.100, 55.356],
  ["M5", 16.500, 55.356],
  ["M5", 21.900, 55.356],
  ["M5", 27.300, 55.356],
  ["M5", 32.700, 55.356],
  ["M5", 38.100, 55.356],
  ["M5", 43.500, 55.356],
  ["M5", 48.900, 55.356],
  ["M5", 54.300, 55.356],
  ["M5", 59.700, 55.356],
  ["M5", 65.100, 55.356],
  ["M5", 70.500, 55.356],
  ["M5", 75.900, 55.356],
  ["M5", 81.300, 55.356],
  ["M5", 86.700, 55.356],
  ["M5", 92.100, 55.356],
  ["M5", 97.500, 55.356],
  ["M5", 102.900, 55.356],
  ["M5", 108.300, 55.356],
  ["M5", 113.700, 55.356],
  ["M5", 119.100, 55.356],
  ["M5", 124.500, 55.356],
  ["M5", 129.900, 55.356],
  ["M5", 135.300, 55.356],
  ["M5", 140.700, 55.356],
  ["M5", 146.100, 55.356],
  ["M5", 151.500, 55.356],
  ["M5", 156.900, 55.356],
  ["M5", 162.300, 55.356],
  ["M5", 167.700, 55.356],
  ["M5", 173.100, 55.356],
  ["M5", 0.300, 66.352],
  ["M5", 5.700, 66.352],
  ["M5", 11.100, 66.352],
  ["M5", 16.500, 66.352],
  ["M5", 21.900, 66.352],
  ["M5", 27.300, 66.352],
  ["M5", 32.700, 66.352],
  ["M5", 38.100, 66.352],
  ["M5", 43.500, 66.352],
  ["M5", 48.900, 66.352],
  ["M5", 54.300, 66.352],
  ["M5", 59.700, 66.352],
  ["M5", 65.100, 66.352],
  ["M5", 70.500, 66.352],
  ["M5", 75.900, 66.352],
  ["M5", 81.300, 66.352],
  ["M5", 86.700, 66.352],
  ["M5", 92.100, 66.352],
  ["M5", 97.500, 66.352],
  ["M5", 102.900, 66.352],
  ["M5", 108.300, 66.352],
  ["M5", 113.700, 66.352],
  ["M5", 119.100, 66.352],
  ["M5", 124.500, 66.352],
  ["M5", 129.900, 66.352],
  ["M5", 135.300, 66.352],
  ["M5", 140.700, 66.352],
  ["M5", 146.100, 66.352],
  ["M5", 151.500, 66.352],
  ["M5", 156.900, 66.352],
  ["M5", 162.300, 66.352],
  ["M5", 167.700, 66.352],
  ["M5", 173.100, 66.352],
  ["M5", 0.300, 77.348],
  ["M5", 5.700, 77.348],
  ["M5", 11.100, 77.348],
  ["M5", 16.500, 77.348],
  ["M5", 21.900, 77.348],
  ["M5", 27.300, 77.348],
  ["M5", 32.700, 77.348],
  ["M5", 38.100, 77.348],
  ["M5", 43.500, 77.348],
  ["M5", 48.900, 77.348],
  ["M5", 54.300, 77.348],
  ["M5", 59.700, 77.348],
  ["M5", 65.100, 77.348],
  ["M5", 70.500, 77.348],
  ["M5", 75.900, 77.348],
  ["M5", 81.300, 77.348],
  ["M5", 86.700, 77.348],
  ["M5", 92.100, 77.348],
  ["M5", 97.500, 77.348],
  ["M5", 102.900, 77.348],
  ["M5", 108.300, 77.348],
  ["M5", 113.700, 77.348],
  ["M5", 119.100, 77.348],
  ["M5", 124.500, 77.348],
  ["M5", 129.900, 77.348],
  ["M5", 135.300, 77.348],
  ["M5", 140.700, 77.348],
  ["M5", 146.100, 77.348],
  ["M5", 151.500, 77.348],
  ["M5", 156.900, 77.348],
  ["M5", 162.300, 77.348],
  ["M5", 167.700, 77.348],
  ["M5", 173.100, 77.348],
  ["M5", 0.300, 88.344],
  ["M5", 5.700, 88.344],
  ["M5", 11.100, 88.344],
  ["M5", 16.500, 88.344],
  ["M5", 21.900, 88.344],
  ["M5", 27.300, 88.344],
  ["M5", 32.700, 88.344],
  ["M5", 38.100, 88.344],
  ["M5", 43.500, 88.344],
  ["M5", 48.900, 88.344],
  ["M5", 54.300, 88.344],
  ["M5", 59.700, 88.344],
  ["M5", 65.100, 88.344],
  ["M5", 70.500, 88.344],
  ["M5", 75.900, 88.344],
  ["M5", 81.300, 88.344],
  ["M5", 86.700, 88.344],
  ["M5", 92.100, 88.344],
  ["M5", 97.500, 88.344],
  ["M5", 102.900, 88.344],
  ["M5", 108.300, 88.344],
  ["M5", 113.700, 88.344],
  ["M5", 119.100, 88.344],
  ["M5", 124.500, 88.344],
  ["M5", 129.900, 88.344],
  ["M5", 135.300, 88.344],
  ["M5", 140.700, 88.344],
  ["M5", 146.100, 88.344],
  ["M5", 151.500, 88.344],
  ["M5", 156.900, 88.344],
  ["M5", 162.300, 88.344],
  ["M5", 167.700, 88.344],
  ["M5", 173.100, 88.344],
  ["M5", 0.300, 99.340],
  ["M5", 5.700, 99.340],
  ["M5", 11.100, 99.340],
  ["M5", 16.500, 99.340],
  ["M5", 21.900, 99.340],
  ["M5", 27.300, 99.340],
  ["M5", 32.700, 99.340],
  ["M5", 38.100, 99.340],
  ["M5", 43.500, 99.340],
  ["M5", 48.900, 99.340],
  ["M5", 54.300, 99.340],
  ["M5", 59.700, 99.340],
  ["M5", 65.100, 99.340],
  ["M5", 70.500, 99.340],
  ["M5", 75.900, 99.340],
  ["M5", 81.300, 99.340],
  ["M5", 86.700, 99.340],
  ["M5", 92.100, 99.340],
  ["M5", 97.500, 99.340],
  ["M5", 102.900, 99.340],
  ["M5", 108.300, 99.340],
  ["M5", 113.700, 99.340],
  ["M5", 119.100, 99.340],
  ["M5", 124.500, 99.340],
  ["M5", 129.900, 99.340],
  ["M5", 135.300, 99.340],
  ["M5", 140.700, 99.340],
  ["M5", 146.100, 99.340],
  ["M5", 151.500, 99.340],
  ["M5", 156.900, 99.340],
  ["M5", 162.300, 99.340],
  ["M5", 167.700, 99.340],
  ["M5", 173.100, 99.340],
  ["M5", 0.300, 110.336],
  ["M5", 5.700, 110.336],
  ["M5", 11.100, 110.336],
  ["M5", 16.500, 110.336],
  ["M5", 21.900, 110.336],
  ["M5", 27.300, 110.336],
  ["M5", 32.700, 110.336],
  ["M5", 38.100, 110.336],
  ["M5", 43.500, 110.336],
  ["M5", 48.900, 110.336],
  ["M5", 54.300, 110.336],
  ["M5", 59.700, 110.336],
  ["M5", 65.100, 110.336],
  ["M5", 70.500, 110.336],
  ["M5", 75.900, 110.336],
  ["M5", 81.300, 110.336],
  ["M5", 86.700, 110.336],
  ["M5", 92.100, 110.336],
  ["M5", 97.500, 110.336],
  ["M5", 102.900, 110.336],
  ["M5", 108.300, 110.336],
  ["M5", 113.700, 110.336],
  ["M5", 119.100, 110.336],
  ["M5", 124.500, 110.336],
  ["M5", 129.900, 110.336],
  ["M5", 135.300, 110.336],
  ["M5", 140.700, 110.336],
  ["M5", 146.100, 110.336],
  ["M5", 151.500, 110.336],
  ["M5", 156.900, 110.336],
  ["M5", 162.300, 110.336],
  ["M5", 167.700, 110.336],
  ["M5", 173.100, 110.336],
]
