# Feed points of the slice's supplies for the static IR-drop check: each crossing of
# the top's M8 straps over the slice's M5 straps, as placed in u_slice_1.
# Written by flow/lib/feed_points.py from the top's floorplan and the slice's DEF; do not edit.
[power.sources]
VDD = [
  ["M5", 0.492, 5.240],
  ["M5", 5.892, 5.240],
  ["M5", 11.292, 5.240],
  ["M5", 16.692, 5.240],
  ["M5", 22.092, 5.240],
  ["M5", 27.492, 5.240],
  ["M5", 32.892, 5.240],
  ["M5", 38.292, 5.240],
  ["M5", 43.692, 5.240],
  ["M5", 49.092, 5.240],
  ["M5", 54.492, 5.240],
  ["M5", 59.892, 5.240],
  ["M5", 65.292, 5.240],
  ["M5", 70.692, 5.240],
  ["M5", 76.092, 5.240],
  ["M5", 81.492, 5.240],
  ["M5", 86.892, 5.240],
  ["M5", 92.292, 5.240],
  ["M5", 97.692, 5.240],
  ["M5", 103.092, 5.240],
  ["M5", 108.492, 5.240],
  ["M5", 113.892, 5.240],
  ["M5", 119.292, 5.240],
  ["M5", 124.692, 5.240],
  ["M5", 130.092, 5.240],
  ["M5", 135.492, 5.240],
  ["M5", 140.892, 5.240],
  ["M5", 146.292, 5.240],
  ["M5", 151.692, 5.240],
  ["M5", 157.092, 5.240],
  ["M5", 162.492, 5.240],
  ["M5", 167.892, 5.240],
  ["M5", 173.292, 5.240],
  ["M5", 0.492, 16.040],
  ["M5", 5.892, 16.040],
  ["M5", 11.292, 16.040],
  ["M5", 16.692, 16.040],
  ["M5", 22.092, 16.040],
  ["M5", 27.492, 16.040],
  ["M5", 32.892, 16.040],
  ["M5", 38.292, 16.040],
  ["M5", 43.692, 16.040],
  ["M5", 49.092, 16.040],
  ["M5", 54.492, 16.040],
  ["M5", 59.892, 16.040],
  ["M5", 65.292, 16.040],
  ["M5", 70.692, 16.040],
  ["M5", 76.092, 16.040],
  ["M5", 81.492, 16.040],
  ["M5", 86.892, 16.040],
  ["M5", 92.292, 16.040],
  ["M5", 97.692, 16.040],
  ["M5", 103.092, 16.040],
  ["M5", 108.492, 16.040],
  ["M5", 113.892, 16.040],
  ["M5", 119.292, 16.040],
  ["M5", 124.692, 16.040],
  ["M5", 130.092, 16.040],
  ["M5", 135.492, 16.040],
  ["M5", 140.892, 16.040],
  ["M5", 146.292, 16.040],
  ["M5", 151.692, 16.040],
  ["M5", 157.092, 16.040],
  ["M5", 162.492, 16.040],
  ["M5", 167.892, 16.040],
  ["M5", 173.292, 16.040],
  ["M5", 0.492, 26.840],
  ["M5", 5.892, 26.840],
  ["M5", 11.292, 26.840],
  ["M5", 16.692, 26.840],
  ["M5", 22.092, 26.840],
  ["M5", 27.492, 26.840],
  ["M5", 32.892, 26.840],
  ["M5", 38.292, 26.840],
  ["M5", 43.692, 26.840],
  ["M5", 49.092, 26.840],
  ["M5", 54.492, 26.840],
  ["M5", 59.892, 26.840],
  ["M5", 65.292, 26.840],
  ["M5", 70.692, 26.840],
  ["M5", 76.092, 26.840],
  ["M5", 81.492, 26.840],
  ["M5", 86.892, 26.840],
  ["M5", 92.292, 26.840],
  ["M5", 97.692, 26.840],
  ["M5", 103.092, 26.840],
  ["M5", 108.492, 26.840],
  ["M5", 113.892, 26.840],
  ["M5", 119.292, 26.840],
  ["M5", 124.692, 26.840],
  ["M5", 130.092, 26.840],
  ["M5", 135.492, 26.840],
  ["M5", 140.892, 26.840],
  ["M5", 146.292, 26.840],
  ["M5", 151.692, 26.840],
  ["M5", 157.092, 26.840],
  ["M5", 162.492, 26.840],
  ["M5", 167.892, 26.840],
  ["M5", 173.292, 26.840],
  ["M5", 0.492, 37.640],
  ["M5", 5.892, 37.640],
  ["M5", 11.292, 37.640],
  ["M5", 16.692, 37.640],
  ["M5", 22.092, 37.640],
  ["M5", 27.492, 37.640],
  ["M5", 32.892, 37.640],
  ["M5", 38.292, 37.640],
  ["M5", 43.692, 37.640],
  ["M5", 49.092, 37.640],
  ["M5", 54.492, 37.640],
  ["M5", 59.892, 37.640],
  ["M5", 65.292, 37.640],
  ["M5", 70.692, 37.640],
  ["M5", 76.092, 37.640],
  ["M5", 81.492, 37.640],
  ["M5", 86.892, 37.640],
  ["M5", 92.292, 37.640],
  ["M5", 97.692, 37.640],
  ["M5", 103.092, 37.640],
  ["M5", 108.492, 37.640],
  ["M5", 113.892, 37.640],
  ["M5", 119.292, 37.640],
  ["M5", 124.692, 37.640],
  ["M5", 130.092, 37.640],
  ["M5", 135.492, 37.640],
  ["M5", 140.892, 37.640],
  ["M5", 146.292, 37.640],
  ["M5", 151.692, 37.640],
  ["M5", 157.092, 37.640],
  ["M5", 162.492, 37.640],
  ["M5", 167.892, 37.640],
  ["M5", 173.292, 37.640],
  ["M5", 0.492, 48.440],
  ["M5", 5.892, 48.440],
  ["M5", 11.292, 48.440],
  ["M5", 16.692, 48.440],
  ["M5", 22.092, 48.440],
  ["M5", 27.492, 48.440],
  ["M5", 32.892, 48.440],
  ["M5", 38.292, 48.440],
  ["M5", 43.692, 48.440],
  ["M5", 49.092, 48.440],
  ["M5", 54.492, 48.440],
  ["M5", 59.892, 48.440],
  ["M5", 65.292, 48.440],
  ["M5", 70.692, 48.440],
  ["M5", 76.092, 48.440],
  ["M5", 81.492, 48.440],
  ["M5", 86.892, 48.440],
  ["M5", 92.292, 48.440],
  ["M5", 97.692, 48.440],
  ["M5", 103.092, 48.440],
  ["M5", 108.492, 48.440],
  ["M5", 113.892, 48.440],
  ["M5", 119.292, 48.440],
  ["M5", 124.692, 48.440],
  ["M5", 130.092, 48.440],
  ["M5", 135.492, 48.440],
  ["M5", 140.892, 48.440],
  ["M5", 146.292, 48.440],
  ["M5", 151.692, 48.440],
  ["M5", 157.092, 48.440],
  ["M5", 162.492, 48.440],
  ["M5", 167.892, 48.440],
  ["M5", 173.292, 48.440],
  ["M5", 0.492, 59.240],
  ["M5", 5.892, 59.240],
  ["M5", 11.292, 59.240],
  ["M5", 16.692, 59.240],
  ["M5", 22.092, 59.240],
  ["M5", 27.492, 59.240],
  ["M5", 32.892, 59.240],
  ["M5", 38.292, 59.240],
  ["M5", 43.692, 59.240],
  ["M5", 49.092, 59.240],
  ["M5", 54.492, 59.240],
  ["M5", 59.892, 59.240],
  ["M5", 65.292, 59.240],
  ["M5", 70.692, 59.240],
  ["M5", 76.092, 59.240],
  ["M5", 81.492, 59.240],
  ["M5", 86.892, 59.240],
  ["M5", 92.292, 59.240],
  ["M5", 97.692, 59.240],
  ["M5", 103.092, 59.240],
  ["M5", 108.492, 59.240],
  ["M5", 113.892, 59.240],
  ["M5", 119.292, 59.240],
  ["M5", 124.692, 59.240],
  ["M5", 130.092, 59.240],
  ["M5", 135.492, 59.240],
  ["M5", 140.892, 59.240],
  ["M5", 146.292, 59.240],
  ["M5", 151.692, 59.240],
  ["M5", 157.092, 59.240],
  ["M5", 162.492, 59.240],
  ["M5", 167.892, 59.240],
  ["M5", 173.292, 59.240],
  ["M5", 0.492, 70.040],
  ["M5", 5.892, 70.040],
  ["M5", 11.292, 70.040],
  ["M5", 16.692, 70.040],
  ["M5", 22.092, 70.040],
  ["M5", 27.492, 70.040],
  ["M5", 32.892, 70.040],
  ["M5", 38.292, 70.040],
  ["M5", 43.692, 70.040],
  ["M5", 49.092, 70.040],
  ["M5", 54.492, 70.040],
  ["M5", 59.892, 70.040],
  ["M5", 65.292, 70.040],
  ["M5", 70.692, 70.040],
  ["M5", 76.092, 70.040],
  ["M5", 81.492, 70.040],
  ["M5", 86.892, 70.040],
  ["M5", 92.292, 70.040],
  ["M5", 97.692, 70.040],
  ["M5", 103.092, 70.040],
  ["M5", 108.492, 70.040],
  ["M5", 113.892, 70.040],
  ["M5", 119.292, 70.040],
  ["M5", 124.692, 70.040],
  ["M5", 130.092, 70.040],
  ["M5", 135.492, 70.040],
  ["M5", 140.892, 70.040],
  ["M5", 146.292, 70.040],
  ["M5", 151.692, 70.040],
  ["M5", 157.092, 70.040],
  ["M5", 162.492, 70.040],
  ["M5", 167.892, 70.040],
  ["M5", 173.292, 70.040],
  ["M5", 0.492, 80.840],
  ["M5", 5.892, 80.840],
  ["M5", 11.292, 80.840],
  ["M5", 16.692, 80.840],
  ["M5", 22.092, 80.840],
  ["M5", 27.492, 80.840],
  ["M5", 32.892, 80.840],
  ["M5", 38.292, 80.840],
  ["M5", 43.692, 80.840],
  ["M5", 49.092, 80.840],
  ["M5", 54.492, 80.840],
  ["M5", 59.892, 80.840],
  ["M5", 65.292, 80.840],
  ["M5", 70.692, 80.840],
  ["M5", 76.092, 80.840],
  ["M5", 81.492, 80.840],
  ["M5", 86.892, 80.840],
  ["M5", 92.292, 80.840],
  ["M5", 97.692, 80.840],
  ["M5", 103.092, 80.840],
  ["M5", 108.492, 80.840],
  ["M5", 113.892, 80.840],
  ["M5", 119.292, 80.840],
  ["M5", 124.692, 80.840],
  ["M5", 130.092, 80.840],
  ["M5", 135.492, 80.840],
  ["M5", 140.892, 80.840],
  ["M5", 146.292, 80.840],
  ["M5", 151.692, 80.840],
  ["M5", 157.092, 80.840],
  ["M5", 162.492, 80.840],
  ["M5", 167.892, 80.840],
  ["M5", 173.292, 80.840],
  ["M5", 0.492, 91.640],
  ["M5", 5.892, 91.640],
  ["M5", 11.292, 91.640],
  ["M5", 16.692, 91.640],
  ["M5", 22.092, 91.640],
  ["M5", 27.492, 91.640],
  ["M5", 32.892, 91.640],
  ["M5", 38.292, 91.640],
  ["M5", 43.692, 91.640],
  ["M5", 49.092, 91.640],
  ["M5", 54.492, 91.640],
  ["M5", 59.892, 91.640],
  ["M5", 65.292, 91.640],
  ["M5", 70.692, 91.640],
  ["M5", 76.092, 91.640],
  ["M5", 81.492, 91.640],
  ["M5", 86.892, 91.640],
  ["M5", 92.292, 91.640],
  ["M5", 97.692, 91.640],
  ["M5", 103.092, 91.640],
  ["M5", 108.492, 91.640],
  ["M5", 113.892, 91.640],
  ["M5", 119.292, 91.640],
  ["M5", 124.692, 91.640],
  ["M5", 130.092, 91.640],
  ["M5", 135.492, 91.640],
  ["M5", 140.892, 91.640],
  ["M5", 146.292, 91.640],
  ["M5", 151.692, 91.640],
  ["M5", 157.092, 91.640],
  ["M5", 162.492, 91.640],
  ["M5", 167.892, 91.640],
  ["M5", 173.292, 91.640],
  ["M5", 0.492, 102.440],
  ["M5", 5.892, 102.440],
  ["M5", 11.292, 102.440],
  ["M5", 16.692, 102.440],
  ["M5", 22.092, 102.440],
  ["M5", 27.492, 102.440],
  ["M5", 32.892, 102.440],
  ["M5", 38.292, 102.440],
  ["M5", 43.692, 102.440],
  ["M5", 49.092, 102.440],
  ["M5", 54.492, 102.440],
  ["M5", 59.892, 102.440],
  ["M5", 65.292, 102.440],
  ["M5", 70.692, 102.440],
  ["M5", 76.092, 102.440],
  ["M5", 81.492, 102.440],
  ["M5", 86.892, 102.440],
  ["M5", 92.292, 102.440],
  ["M5", 97.692, 102.440],
  ["M5", 103.092, 102.440],
  ["M5", 108.492, 102.440],
  ["M5", 113.892, 102.440],
  ["M5", 119.292, 102.440],
  ["M5", 124.692, 102.440],
  ["M5", 130.092, 102.440],
  ["M5", 135.492, 102.440],
  ["M5", 140.892, 102.440],
  ["M5", 146.292, 102.440],
  ["M5", 151.692, 102.440],
  ["M5", 157.092, 102.440],
  ["M5", 162.492, 102.440],
  ["M5", 167.892, 102.440],
  ["M5", 173.292, 102.440],
]

VSS = [
  ["M5", 0.300, 10.640],
  ["M5", 5.700, 10.640],
  ["M5", 11.100, 10.640],
  ["M5", 16.500, 10.640],
  ["M5", 21.900, 10.640],
  ["M5", 27.300, 10.640],
  ["M5", 32.700, 10.640],
  ["M5", 38.100, 10.640],
  ["M5", 43.500, 10.640],
  ["M5", 48.900, 10.640],
  ["M5", 54.300, 10.640],
  ["M5", 59.700, 10.640],
  ["M5", 65.100, 10.640],
  ["M5", 70.500, 10.640],
  ["M5", 75.900, 10.640],
  ["M5", 81.300, 10.640],
  ["M5", 86.700, 10.640],
  ["M5", 92.100, 10.640],
  ["M5", 97.500, 10.640],
  ["M5", 102.900, 10.640],
  ["M5", 108.300, 10.640],
  ["M5", 113.700, 10.640],
  ["M5", 119.100, 10.640],
  ["M5", 124.500, 10.640],
  ["M5", 129.900, 10.640],
  ["M5", 135.300, 10.640],
  ["M5", 140.700, 10.640],
  ["M5", 146.100, 10.640],
  ["M5", 151.500, 10.640],
  ["M5", 156.900, 10.640],
  ["M5", 162.300, 10.640],
  ["M5", 167.700, 10.640],
  ["M5", 173.100, 10.640],
  ["M5", 0.300, 21.440],
  ["M5", 5.700, 21.440],
  ["M5", 11.100, 21.440],
  ["M5", 16.500, 21.440],
  ["M5", 21.900, 21.440],
  ["M5", 27.300, 21.440],
  ["M5", 32.700, 21.440],
  ["M5", 38.100, 21.440],
  ["M5", 43.500, 21.440],
  ["M5", 48.900, 21.440],
  ["M5", 54.300, 21.440],
  ["M5", 59.700, 21.440],
  ["M5", 65.100, 21.440],
  ["M5", 70.500, 21.440],
  ["M5", 75.900, 21.440],
  ["M5", 81.300, 21.440],
  ["M5", 86.700, 21.440],
  ["M5", 92.100, 21.440],
  ["M5", 97.500, 21.440],
  ["M5", 102.900, 21.440],
  ["M5", 108.300, 21.440],
  ["M5", 113.700, 21.440],
  ["M5", 119.100, 21.440],
  ["M5", 124.500, 21.440],
  ["M5", 129.900, 21.440],
  ["M5", 135.300, 21.440],
  ["M5", 140.700, 21.440],
  ["M5", 146.100, 21.440],
  ["M5", 151.500, 21.440],
  ["M5", 156.900, 21.440],
  ["M5", 162.300, 21.440],
  ["M5", 167.700, 21.440],
  ["M5", 173.100, 21.440],
  ["M5", 0.300, 32.240],
  ["M5", 5.700, 32.240],
  ["M5", 11.100, 32.240],
  ["M5", 16.500, 32.240],
  ["M5", 21.900, 32.240],
  ["M5", 27.300, 32.240],
  ["M5", 32.700, 32.240],
  ["M5", 38.100, 32.240],
  ["M5", 43.500, 32.240],
  ["M5", 48.900, 32.240],
  ["M5", 54.300, 32.240],
  ["M5", 59.700, 32.240],
  ["M5", 65.100, 32.240],
  ["M5", 70.500, 32.240],
  ["M5", 75.900, 32.240],
  ["M5", 81.300, 32.240],
  ["M5", 86.700, 32.240],
  ["M5", 92.100, 32.240],
  ["M5", 97.500, 32.240],
  ["M5", 102.900, 32.240],
  ["M5", 108.300, 32.240],
  ["M5", 113.700, 32.240],
  ["M5", 119.100, 32.240],
  ["M5", 124.500, 32.240],
  ["M5", 129.900, 32.240],
  ["M5", 135.300, 32.240],
  ["M5", 140.700, 32.240],
  ["M5", 146.100, 32.240],
  ["M5", 151.500, 32.240],
  ["M5", 156.900, 32.240],
  ["M5", 162.300, 32.240],
  ["M5", 167.700, 32.240],
  ["M5", 173.100, 32.240],
  ["M5", 0.300, 43.040],
  ["M5", 5.700, 43.040],
  ["M5", 11.100, 43.040],
  ["M5", 16.500, 43.040],
  ["M5", 21.900, 43.040],
  ["M5", 27.300, 43.040],
  ["M5", 32.700, 43.040],
  ["M5", 38.100, 43.040],
  ["M5", 43.500, 43.040],
  ["M5", 48.900, 43.040],
  ["M5", 54.300, 43.040],
  ["M5", 59.700, 43.040],
  ["M5", 65.100, 43.040],
  ["M5", 70.500, 43.040],
  ["M5", 75.900, 43.040],
  ["M5", 81.300, 43.040],
  ["M5", 86.700, 43.040],
  ["M5", 92.100, 43.040],
  ["M5", 97.500, 43.040],
  ["M5", 102.900, 43.040],
  ["M5", 108.300, 43.040],
  ["M5", 113.700, 43.040],
  ["M5", 119.100, 43.040],
  ["M5", 124.500, 43.040],
  ["M5", 129.900, 43.040],
  ["M5", 135.300, 43.040],
  ["M5", 140.700, 43.040],
  ["M5", 146.100, 43.040],
  ["M5", 151.500, 43.040],
  ["M5", 156.900, 43.040],
  ["M5", 162.300, 43.040],
  ["M5", 167.700, 43.040],
  ["M5", 173.100, 43.040],
  ["M5", 0.300, 53.840],
  ["M5", 5.700, 53.840],
  ["M5", 11.100, 53.840],
  ["M5", 16.500, 53.840],
  ["M5", 21.900, 53.840],
  ["M5", 27.300, 53.840],
  ["M5", 32.700, 53.840],
  ["M5", 38.100, 53.840],
  ["M5", 43.500, 53.840],
  ["M5", 48.900, 53.840],
  ["M5", 54.300, 53.840],
  ["M5", 59.700, 53.840],
  ["M5", 65.100, 53.840],
  ["M5", 70.500, 53.840],
  ["M5", 75.900, 53.840],
  ["M5", 81.300, 53.840],
  ["M5", 86.700, 53.840],
  ["M5", 92.100, 53.840],
  ["M5", 97.500, 53.840],
  ["M5", 102.900, 53.840],
  ["M5", 108.300, 53.840],
  ["M5", 113.700, 53.840],
  ["M5", 119.100, 53.840],
  ["M5", 124.500, 53.840],
  ["M5", 129.900, 53.840],
  ["M5", 135.300, 53.840],
  ["M5", 140.700, 53.840],
  ["M5", 146.100, 53.840],
  ["M5", 151.500, 53.840],
  ["M5", 156.900, 53.840],
  ["M5", 162.300, 53.840],
  ["M5", 167.700, 53.840],
  ["M5", 173.100, 53.840],
  ["M5", 0.300, 64.640],
  ["M5", 5.700, 64.640],
  ["M5", 11.100, 64.640],
  ["M5", 16.500, 64.640],
  ["M5", 21.900, 64.640],
  ["M5", 27.300, 64.640],
  ["M5", 32.700, 64.640],
  ["M5", 38.100, 64.640],
  ["M5", 43.500, 64.640],
  ["M5", 48.900, 64.640],
  ["M5", 54.300, 64.640],
  ["M5", 59.700, 64.640],
  ["M5", 65.100, 64.640],
  ["M5", 70.500, 64.640],
  ["M5", 75.900, 64.640],
  ["M5", 81.300, 64.640],
  ["M5", 86.700, 64.640],
  ["M5", 92.100, 64.640],
  ["M5", 97.500, 64.640],
  ["M5", 102.900, 64.640],
  ["M5", 108.300, 64.640],
  ["M5", 113.700, 64.640],
  ["M5", 119.100, 64.640],
  ["M5", 124.500, 64.640],
  ["M5", 129.900, 64.640],
  ["M5", 135.300, 64.640],
  ["M5", 140.700, 64.640],
  ["M5", 146.100, 64.640],
  ["M5", 151.500, 64.640],
  ["M5", 156.900, 64.640],
  ["M5", 162.300, 64.640],
  ["M5", 167.700, 64.640],
  ["M5", 173.100, 64.640],
  ["M5", 0.300, 75.440],
  ["M5", 5.700, 75.440],
  ["M5", 11.100, 75.440],
  ["M5", 16.500, 75.440],
  ["M5", 21.900, 75.440],
  ["M5", 27.300, 75.440],
  ["M5", 32.700, 75.440],
  ["M5", 38.100, 75.440],
  ["M5", 43.500, 75.440],
  ["M5", 48.900, 75.440],
  ["M5", 54.300, 75.440],
  ["M5", 59.700, 75.440],
  ["M5", 65.100, 75.440],
  ["M5", 70.500, 75.440],
  ["M5", 75.900, 75.440],
  ["M5", 81.300, 75.440],
  ["M5", 86.700, 75.440],
  ["M5", 92.100, 75.440],
  ["M5", 97.500, 75.440],
  ["M5", 102.900, 75.440],
  ["M5", 108.300, 75.440],
  ["M5", 113.700, 75.440],
  ["M5", 119.100, 75.440],
  ["M5", 124.500, 75.440],
  ["M5", 129.900, 75.440],
  ["M5", 135.300, 75.440],
  ["M5", 140.700, 75.440],
  ["M5", 146.100, 75.440],
  ["M5", 151.500, 75.440],
  ["M5", 156.900, 75.440],
  ["M5", 162.300, 75.440],
  ["M5", 167.700, 75.440],
  ["M5", 173.100, 75.440],
  ["M5", 0.300, 86.240],
  ["M5", 5.700, 86.240],
  ["M5", 11.100, 86.240],
  ["M5", 16.500, 86.240],
  ["M5", 21.900, 86.240],
  ["M5", 27.300, 86.240],
  ["M5", 32.700, 86.240],
  ["M5", 38.100, 86.240],
  ["M5", 43.500, 86.240],
  ["M5", 48.900, 86.240],
  ["M5", 54.300, 86.240],
  ["M5", 59.700, 86.240],
  ["M5", 65.100, 86.240],
  ["M5", 70.500, 86.240],
  ["M5", 75.900, 86.240],
  ["M5", 81.300, 86.240],
  ["M5", 86.700, 86.240],
  ["M5", 92.100, 86.240],
  ["M5", 97.500, 86.240],
  ["M5", 102.900, 86.240],
  ["M5", 108.300, 86.240],
  ["M5", 113.700, 86.240],
  ["M5", 119.100, 86.240],
  ["M5", 124.500, 86.240],
  ["M5", 129.900, 86.240],
  ["M5", 135.300, 86.240],
  ["M5", 140.700, 86.240],
  ["M5", 146.100, 86.240],
  ["M5", 151.500, 86.240],
  ["M5", 156.900, 86.240],
  ["M5", 162.300, 86.240],
  ["M5", 167.700, 86.240],
  ["M5", 173.100, 86.240],
  ["M5", 0.300, 97.040],
  ["M5", 5.700, 97.040],
  ["M5", 11.100, 97.040],
  ["M5", 16.500, 97.040],
  ["M5", 21.900, 97.040],
  ["M5", 27.300, 97.040],
  ["M5", 32.700, 97.040],
  ["M5", 38.100, 97.040],
  ["M5", 43.500, 97.040],
  ["M5", 48.900, 97.040],
  ["M5", 54.300, 97.040],
  ["M5", 59.700, 97.040],
  ["M5", 65.100, 97.040],
  ["M5", 70.500, 97.040],
  ["M5", 75.900, 97.040],
  ["M5", 81.300, 97.040],
  ["M5", 86.700, 97.040],
  ["M5", 92.100, 97.040],
  ["M5", 97.500, 97.040],
  ["M5", 102.900, 97.040],
  ["M5", 108.300, 97.040],
  ["M5", 113.700, 97.040],
  ["M5", 119.100, 97.040],
  ["M5", 124.500, 97.040],
  ["M5", 129.900, 97.040],
  ["M5", 135.300, 97.040],
  ["M5", 140.700, 97.040],
  ["M5", 146.100, 97.040],
  ["M5", 151.500, 97.040],
  ["M5", 156.900, 97.040],
  ["M5", 162.300, 97.040],
  ["M5", 167.700, 97.040],
  ["M5", 173.100, 97.040],
  ["M5", 0.300, 107.840],
  ["M5", 5.700, 107.840],
  ["M5", 11.100, 107.840],
  ["M5", 16.500, 107.840],
  ["M5", 21.900, 107.840],
  ["M5", 27.300, 107.840],
  ["M5", 32.700, 107.840],
  ["M5", 38.100, 107.840],
  ["M5", 43.500, 107.840],
  ["M5", 48.900, 107.840],
  ["M5", 54.300, 107.840],
  ["M5", 59.700, 107.840],
  ["M5", 65.100, 107.840],
  ["M5", 70.500, 107.840],
  ["M5", 75.900, 107.840],
  ["M5", 81.300, 107.840],
  ["M5", 86.700, 107.840],
  ["M5", 92.100, 107.840],
  ["M5", 97.500, 107.840],
  ["M5", 102.900, 107.840],
  ["M5", 108.300, 107.840],
  ["M5", 113.700, 107.840],
  ["M5", 119.100, 107.840],
  ["M5", 124.500, 107.840],
  ["M5", 129.900, 107.840],
  ["M5", 135.300, 107.840],
  ["M5", 140.700, 107.840],
  ["M5", 146.100, 107.840],
  ["M5", 151.500, 107.840],
  ["M5", 156.900, 107.840],
  ["M5", 162.300, 107.840],
  ["M5", 167.700, 107.840],
  ["M5", 173.100, 107.840],
]
