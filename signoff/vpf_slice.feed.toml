# Feed points of the slice's supplies for the static IR-drop check: each crossing of
# the top's M8 straps over the slice's M5 straps, as placed in g_channel[1].u_slice.
# Written by flow/lib/feed_points.py from the top's floorplan and the slice's DEF; do not edit.
[power.sources]
VDD = [
  ["M5", 0.492, 5.874],
  ["M5", 3.192, 5.874],
  ["M5", 5.892, 5.874],
  ["M5", 8.592, 5.874],
  ["M5", 11.292, 5.874],
  ["M5", 13.992, 5.874],
  ["M5", 16.692, 5.874],
  ["M5", 19.392, 5.874],
  ["M5", 22.092, 5.874],
  ["M5", 24.792, 5.874],
  ["M5", 27.492, 5.874],
  ["M5", 30.192, 5.874],
  ["M5", 32.892, 5.874],
  ["M5", 35.592, 5.874],
  ["M5", 38.292, 5.874],
  ["M5", 40.992, 5.874],
  ["M5", 43.692, 5.874],
  ["M5", 46.392, 5.874],
  ["M5", 49.092, 5.874],
  ["M5", 51.792, 5.874],
  ["M5", 54.492, 5.874],
  ["M5", 57.192, 5.874],
  ["M5", 59.892, 5.874],
  ["M5", 62.592, 5.874],
  ["M5", 65.292, 5.874],
  ["M5", 67.992, 5.874],
  ["M5", 70.692, 5.874],
  ["M5", 73.392, 5.874],
  ["M5", 76.092, 5.874],
  ["M5", 78.792, 5.874],
  ["M5", 81.492, 5.874],
  ["M5", 84.192, 5.874],
  ["M5", 86.892, 5.874],
  ["M5", 89.592, 5.874],
  ["M5", 92.292, 5.874],
  ["M5", 94.992, 5.874],
  ["M5", 97.692, 5.874],
  ["M5", 100.392, 5.874],
  ["M5", 103.092, 5.874],
  ["M5", 105.792, 5.874],
  ["M5", 108.492, 5.874],
  ["M5", 111.192, 5.874],
  ["M5", 113.892, 5.874],
  ["M5", 116.592, 5.874],
  ["M5", 119.292, 5.874],
  ["M5", 121.992, 5.874],
  ["M5", 124.692, 5.874],
  ["M5", 127.392, 5.874],
  ["M5", 130.092, 5.874],
  ["M5", 132.792, 5.874],
  ["M5", 135.492, 5.874],
  ["M5", 138.192, 5.874],
  ["M5", 140.892, 5.874],
  ["M5", 143.592, 5.874],
  ["M5", 146.292, 5.874],
  ["M5", 148.992, 5.874],
  ["M5", 151.692, 5.874],
  ["M5", 154.392, 5.874],
  ["M5", 157.092, 5.874],
  ["M5", 159.792, 5.874],
  ["M5", 162.492, 5.874],
  ["M5", 165.192, 5.874],
  ["M5", 167.892, 5.874],
  ["M5", 170.592, 5.874],
  ["M5", 173.292, 5.874],
  ["M5", 0.492, 16.870],
  ["M5", 3.192, 16.870],
  ["M5", 5.892, 16.870],
  ["M5", 8.592, 16.870],
  ["M5", 11.292, 16.870],
  ["M5", 13.992, 16.870],
  ["M5", 16.692, 16.870],
  ["M5", 19.392, 16.870],
  ["M5", 22.092, 16.870],
  ["M5", 24.792, 16.870],
  ["M5", 27.492, 16.870],
  ["M5", 30.192, 16.870],
  ["M5", 32.892, 16.870],
  ["M5", 35.592, 16.870],
  ["M5", 38.292, 16.870],
  ["M5", 40.992, 16.870],
  ["M5", 43.692, 16.870],
  ["M5", 46.392, 16.870],
  ["M5", 49.092, 16.870],
  ["M5", 51.792, 16.870],
  ["M5", 54.492, 16.870],
  ["M5", 57.192, 16.870],
  ["M5", 59.892, 16.870],
  ["M5", 62.592, 16.870],
  ["M5", 65.292, 16.870],
  ["M5", 67.992, 16.870],
  ["M5", 70.692, 16.870],
  ["M5", 73.392, 16.870],
  ["M5", 76.092, 16.870],
  ["M5", 78.792, 16.870],
  ["M5", 81.492, 16.870],
  ["M5", 84.192, 16.870],
  ["M5", 86.892, 16.870],
  ["M5", 89.592, 16.870],
  ["M5", 92.292, 16.870],
  ["M5", 94.992, 16.870],
  ["M5", 97.692, 16.870],
  ["M5", 100.392, 16.870],
  ["M5", 103.092, 16.870],
  ["M5", 105.792, 16.870],
  ["M5", 108.492, 16.870],
  ["M5", 111.192, 16.870],
  ["M5", 113.892, 16.870],
  ["M5", 116.592, 16.870],
  ["M5", 119.292, 16.870],
  ["M5", 121.992, 16.870],
  ["M5", 124.692, 16.870],
  ["M5", 127.392, 16.870],
  ["M5", 130.092, 16.870],
  ["M5", 132.792, 16.870],
  ["M5", 135.492, 16.870],
  ["M5", 138.192, 16.870],
  ["M5", 140.892, 16.870],
  ["M5", 143.592, 16.870],
  ["M5", 146.292, 16.870],
  ["M5", 148.992, 16.870],
  ["M5", 151.692, 16.870],
  ["M5", 154.392, 16.870],
  ["M5", 157.092, 16.870],
  ["M5", 159.792, 16.870],
  ["M5", 162.492, 16.870],
  ["M5", 165.192, 16.870],
  ["M5", 167.892, 16.870],
  ["M5", 170.592, 16.870],
  ["M5", 173.292, 16.870],
  ["M5", 0.492, 27.866],
  ["M5", 3.192, 27.866],
  ["M5", 5.892, 27.866],
  ["M5", 8.592, 27.866],
  ["M5", 11.292, 27.866],
  ["M5", 13.992, 27.866],
  ["M5", 16.692, 27.866],
  ["M5", 19.392, 27.866],
  ["M5", 22.092, 27.866],
  ["M5", 24.792, 27.866],
  ["M5", 27.492, 27.866],
  ["M5", 30.192, 27.866],
  ["M5", 32.892, 27.866],
  ["M5", 35.592, 27.866],
  ["M5", 38.292, 27.866],
  ["M5", 40.992, 27.866],
  ["M5", 43.692, 27.866],
  ["M5", 46.392, 27.866],
  ["M5", 49.092, 27.866],
  ["M5", 51.792, 27.866],
  ["M5", 54.492, 27.866],
  ["M5", 57.192, 27.866],
  ["M5", 59.892, 27.866],
  ["M5", 62.592, 27.866],
  ["M5", 65.292, 27.866],
  ["M5", 67.992, 27.866],
  ["M5", 70.692, 27.866],
  ["M5", 73.392, 27.866],
  ["M5", 76.092, 27.866],
  ["M5", 78.792, 27.866],
  ["M5", 81.492, 27.866],
  ["M5", 84.192, 27.866],
  ["M5", 86.892, 27.866],
  ["M5", 89.592, 27.866],
  ["M5", 92.292, 27.866],
  ["M5", 94.992, 27.866],
  ["M5", 97.692, 27.866],
  ["M5", 100.392, 27.866],
  ["M5", 103.092, 27.866],
  ["M5", 105.792, 27.866],
  ["M5", 108.492, 27.866],
  ["M5", 111.192, 27.866],
  ["M5", 113.892, 27.866],
  ["M5", 116.592, 27.866],
  ["M5", 119.292, 27.866],
  ["M5", 121.992, 27.866],
  ["M5", 124.692, 27.866],
  ["M5", 127.392, 27.866],
  ["M5", 130.092, 27.866],
  ["M5", 132.792, 27.866],
  ["M5", 135.492, 27.866],
  ["M5", 138.192, 27.866],
  ["M5", 140.892, 27.866],
  ["M5", 143.592, 27.866],
  ["M5", 146.292, 27.866],
  ["M5", 148.992, 27.866],
  ["M5", 151.692, 27.866],
  ["M5", 154.392, 27.866],
  ["M5", 157.092, 27.866],
  ["M5", 159.792, 27.866],
  ["M5", 162.492, 27.866],
  ["M5", 165.192, 27.866],
  ["M5", 167.892, 27.866],
  ["M5", 170.592, 27.866],
  ["M5", 173.292, 27.866],
  ["M5", 0.492, 38.862],
  ["M5", 3.192, 38.862],
  ["M5", 5.892, 38.862],
  ["M5", 8.592, 38.862],
  ["M5", 11.292, 38.862],
  ["M5", 13.992, 38.862],
  ["M5", 16.692, 38.862],
  ["M5", 19.392, 38.862],
  ["M5", 22.092, 38.862],
  ["M5", 24.792, 38.862],
  ["M5", 27.492, 38.862],
  ["M5", 30.192, 38.862],
  ["M5", 32.892, 38.862],
  ["M5", 35.592, 38.862],
  ["M5", 38.292, 38.862],
  ["M5", 40.992, 38.862],
  ["M5", 43.692, 38.862],
  ["M5", 46.392, 38.862],
  ["M5", 49.092, 38.862],
  ["M5", 51.792, 38.862],
  ["M5", 54.492, 38.862],
  ["M5", 57.192, 38.862],
  ["M5", 59.892, 38.862],
  ["M5", 62.592, 38.862],
  ["M5", 65.292, 38.862],
  ["M5", 67.992, 38.862],
  ["M5", 70.692, 38.862],
  ["M5", 73.392, 38.862],
  ["M5", 76.092, 38.862],
  ["M5", 78.792, 38.862],
  ["M5", 81.492, 38.862],
  ["M5", 84.192, 38.862],
  ["M5", 86.892, 38.862],
  ["M5", 89.592, 38.862],
  ["M5", 92.292, 38.862],
  ["M5", 94.992, 38.862],
  ["M5", 97.692, 38.862],
  ["M5", 100.392, 38.862],
  ["M5", 103.092, 38.862],
  ["M5", 105.792, 38.862],
  ["M5", 108.492, 38.862],
  ["M5", 111.192, 38.862],
  ["M5", 113.892, 38.862],
  ["M5", 116.592, 38.862],
  ["M5", 119.292, 38.862],
  ["M5", 121.992, 38.862],
  ["M5", 124.692, 38.862],
  ["M5", 127.392, 38.862],
  ["M5", 130.092, 38.862],
  ["M5", 132.792, 38.862],
  ["M5", 135.492, 38.862],
  ["M5", 138.192, 38.862],
  ["M5", 140.892, 38.862],
  ["M5", 143.592, 38.862],
  ["M5", 146.292, 38.862],
  ["M5", 148.992, 38.862],
  ["M5", 151.692, 38.862],
  ["M5", 154.392, 38.862],
  ["M5", 157.092, 38.862],
  ["M5", 159.792, 38.862],
  ["M5", 162.492, 38.862],
  ["M5", 165.192, 38.862],
  ["M5", 167.892, 38.862],
  ["M5", 170.592, 38.862],
  ["M5", 173.292, 38.862],
  ["M5", 0.492, 49.858],
  ["M5", 3.192, 49.858],
  ["M5", 5.892, 49.858],
  ["M5", 8.592, 49.858],
  ["M5", 11.292, 49.858],
  ["M5", 13.992, 49.858],
  ["M5", 16.692, 49.858],
  ["M5", 19.392, 49.858],
  ["M5", 22.092, 49.858],
  ["M5", 24.792, 49.858],
  ["M5", 27.492, 49.858],
  ["M5", 30.192, 49.858],
  ["M5", 32.892, 49.858],
  ["M5", 35.592, 49.858],
  ["M5", 38.292, 49.858],
  ["M5", 40.992, 49.858],
  ["M5", 43.692, 49.858],
  ["M5", 46.392, 49.858],
  ["M5", 49.092, 49.858],
  ["M5", 51.792, 49.858],
  ["M5", 54.492, 49.858],
  ["M5", 57.192, 49.858],
  ["M5", 59.892, 49.858],
  ["M5", 62.592, 49.858],
  ["M5", 65.292, 49.858],
  ["M5", 67.992, 49.858],
  ["M5", 70.692, 49.858],
  ["M5", 73.392, 49.858],
  ["M5", 76.092, 49.858],
  ["M5", 78.792, 49.858],
  ["M5", 81.492, 49.858],
  ["M5", 84.192, 49.858],
  ["M5", 86.892, 49.858],
  ["M5", 89.592, 49.858],
  ["M5", 92.292, 49.858],
  ["M5", 94.992, 49.858],
  ["M5", 97.692, 49.858],
  ["M5", 100.392, 49.858],
  ["M5", 103.092, 49.858],
  ["M5", 105.792, 49.858],
  ["M5", 108.492, 49.858],
  ["M5", 111.192, 49.858],
  ["M5", 113.892, 49.858],
  ["M5", 116.592, 49.858],
  ["M5", 119.292, 49.858],
  ["M5", 121.992, 49.858],
  ["M5", 124.692, 49.858],
  ["M5", 127.392, 49.858],
  ["M5", 130.092, 49.858],
  ["M5", 132.792, 49.858],
  ["M5", 135.492, 49.858],
  ["M5", 138.192, 49.858],
  ["M5", 140.892, 49.858],
  ["M5", 143.592, 49.858],
  ["M5", 146.292, 49.858],
  ["M5", 148.992, 49.858],
  ["M5", 151.692, 49.858],
  ["M5", 154.392, 49.858],
  ["M5", 157.092, 49.858],
  ["M5", 159.792, 49.858],
  ["M5", 162.492, 49.858],
  ["M5", 165.192, 49.858],
  ["M5", 167.892, 49.858],
  ["M5", 170.592, 49.858],
  ["M5", 173.292, 49.858],
  ["M5", 0.492, 60.854],
  ["M5", 3.192, 60.854],
  ["M5", 5.892, 60.854],
  ["M5", 8.592, 60.854],
  ["M5", 11.292, 60.854],
  ["M5", 13.992, 60.854],
  ["M5", 16.692, 60.854],
  ["M5", 19.392, 60.854],
  ["M5", 22.092, 60.854],
  ["M5", 24.792, 60.854],
  ["M5", 27.492, 60.854],
  ["M5", 30.192, 60.854],
  ["M5", 32.892, 60.854],
  ["M5", 35.592, 60.854],
  ["M5", 38.292, 60.854],
  ["M5", 40.992, 60.854],
  ["M5", 43.692, 60.854],
  ["M5", 46.392, 60.854],
  ["M5", 49.092, 60.854],
  ["M5", 51.792, 60.854],
  ["M5", 54.492, 60.854],
  ["M5", 57.192, 60.854],
  ["M5", 59.892, 60.854],
  ["M5", 62.592, 60.854],
  ["M5", 65.292, 60.854],
  ["M5", 67.992, 60.854],
  ["M5", 70.692, 60.854],
  ["M5", 73.392, 60.854],
  ["M5", 76.092, 60.854],
  ["M5", 78.792, 60.854],
  ["M5", 81.492, 60.854],
  ["M5", 84.192, 60.854],
  ["M5", 86.892, 60.854],
  ["M5", 89.592, 60.854],
  ["M5", 92.292, 60.854],
  ["M5", 94.992, 60.854],
  ["M5", 97.692, 60.854],
  ["M5", 100.392, 60.854],
  ["M5", 103.092, 60.854],
  ["M5", 105.792, 60.854],
  ["M5", 108.492, 60.854],
  ["M5", 111.192, 60.854],
  ["M5", 113.892, 60.854],
  ["M5", 116.592, 60.854],
  ["M5", 119.292, 60.854],
  ["M5", 121.992, 60.854],
  ["M5", 124.692, 60.854],
  ["M5", 127.392, 60.854],
  ["M5", 130.092, 60.854],
  ["M5", 132.792, 60.854],
  ["M5", 135.492, 60.854],
  ["M5", 138.192, 60.854],
  ["M5", 140.892, 60.854],
  ["M5", 143.592, 60.854],
  ["M5", 146.292, 60.854],
  ["M5", 148.992, 60.854],
  ["M5", 151.692, 60.854],
  ["M5", 154.392, 60.854],
  ["M5", 157.092, 60.854],
  ["M5", 159.792, 60.854],
  ["M5", 162.492, 60.854],
  ["M5", 165.192, 60.854],
  ["M5", 167.892, 60.854],
  ["M5", 170.592, 60.854],
  ["M5", 173.292, 60.854],
  ["M5", 0.492, 71.850],
  ["M5", 3.192, 71.850],
  ["M5", 5.892, 71.850],
  ["M5", 8.592, 71.850],
  ["M5", 11.292, 71.850],
  ["M5", 13.992, 71.850],
  ["M5", 16.692, 71.850],
  ["M5", 19.392, 71.850],
  ["M5", 22.092, 71.850],
  ["M5", 24.792, 71.850],
  ["M5", 27.492, 71.850],
  ["M5", 30.192, 71.850],
  ["M5", 32.892, 71.850],
  ["M5", 35.592, 71.850],
  ["M5", 38.292, 71.850],
  ["M5", 40.992, 71.850],
  ["M5", 43.692, 71.850],
  ["M5", 46.392, 71.850],
  ["M5", 49.092, 71.850],
  ["M5", 51.792, 71.850],
  ["M5", 54.492, 71.850],
  ["M5", 57.192, 71.850],
  ["M5", 59.892, 71.850],
  ["M5", 62.592, 71.850],
  ["M5", 65.292, 71.850],
  ["M5", 67.992, 71.850],
  ["M5", 70.692, 71.850],
  ["M5", 73.392, 71.850],
  ["M5", 76.092, 71.850],
  ["M5", 78.792, 71.850],
  ["M5", 81.492, 71.850],
  ["M5", 84.192, 71.850],
  ["M5", 86.892, 71.850],
  ["M5", 89.592, 71.850],
  ["M5", 92.292, 71.850],
  ["M5", 94.992, 71.850],
  ["M5", 97.692, 71.850],
  ["M5", 100.392, 71.850],
  ["M5", 103.092, 71.850],
  ["M5", 105.792, 71.850],
  ["M5", 108.492, 71.850],
  ["M5", 111.192, 71.850],
  ["M5", 113.892, 71.850],
  ["M5", 116.592, 71.850],
  ["M5", 119.292, 71.850],
  ["M5", 121.992, 71.850],
  ["M5", 124.692, 71.850],
  ["M5", 127.392, 71.850],
  ["M5", 130.092, 71.850],
  ["M5", 132.792, 71.850],
  ["M5", 135.492, 71.850],
  ["M5", 138.192, 71.850],
  ["M5", 140.892, 71.850],
  ["M5", 143.592, 71.850],
  ["M5", 146.292, 71.850],
  ["M5", 148.992, 71.850],
  ["M5", 151.692, 71.850],
  ["M5", 154.392, 71.850],
  ["M5", 157.092, 71.850],
  ["M5", 159.792, 71.850],
  ["M5", 162.492, 71.850],
  ["M5", 165.192, 71.850],
  ["M5", 167.892, 71.850],
  ["M5", 170.592, 71.850],
  ["M5", 173.292, 71.850],
  ["M5", 0.492, 82.846],
  ["M5", 3.192, 82.846],
  ["M5", 5.892, 82.846],
  ["M5", 8.592, 82.846],
  ["M5", 11.292, 82.846],
  ["M5", 13.992, 82.846],
  ["M5", 16.692, 82.846],
  ["M5", 19.392, 82.846],
  ["M5", 22.092, 82.846],
  ["M5", 24.792, 82.846],
  ["M5", 27.492, 82.846],
  ["M5", 30.192, 82.846],
  ["M5", 32.892, 82.846],
  ["M5", 35.592, 82.846],
  ["M5", 38.292, 82.846],
  ["M5", 40.992, 82.846],
  ["M5", 43.692, 82.846],
  ["M5", 46.392, 82.846],
  ["M5", 49.092, 82.846],
  ["M5", 51.792, 82.846],
  ["M5", 54.492, 82.846],
  ["M5", 57.192, 82.846],
  ["M5", 59.892, 82.846],
  ["M5", 62.592, 82.846],
  ["M5", 65.292, 82.846],
  ["M5", 67.992, 82.846],
  ["M5", 70.692, 82.846],
  ["M5", 73.392, 82.846],
  ["M5", 76.092, 82.846],
  ["M5", 78.792, 82.846],
  ["M5", 81.492, 82.846],
  ["M5", 84.192, 82.846],
  ["M5", 86.892, 82.846],
  ["M5", 89.592, 82.846],
  ["M5", 92.292, 82.846],
  ["M5", 94.992, 82.846],
  ["M5", 97.692, 82.846],
  ["M5", 100.392, 82.846],
  ["M5", 103.092, 82.846],
  ["M5", 105.792, 82.846],
  ["M5", 108.492, 82.846],
  ["M5", 111.192, 82.846],
  ["M5", 113.892, 82.846],
  ["M5", 116.592, 82.846],
  ["M5", 119.292, 82.846],
  ["M5", 121.992, 82.846],
  ["M5", 124.692, 82.846],
  ["M5", 127.392, 82.846],
  ["M5", 130.092, 82.846],
  ["M5", 132.792, 82.846],
  ["M5", 135.492, 82.846],
  ["M5", 138.192, 82.846],
  ["M5", 140.892, 82.846],
  ["M5", 143.592, 82.846],
  ["M5", 146.292, 82.846],
  ["M5", 148.992, 82.846],
  ["M5", 151.692, 82.846],
  ["M5", 154.392, 82.846],
  ["M5", 157.092, 82.846],
  ["M5", 159.792, 82.846],
  ["M5", 162.492, 82.846],
  ["M5", 165.192, 82.846],
  ["M5", 167.892, 82.846],
  ["M5", 170.592, 82.846],
  ["M5", 173.292, 82.846],
  ["M5", 0.492, 93.842],
  ["M5", 3.192, 93.842],
  ["M5", 5.892, 93.842],
  ["M5", 8.592, 93.842],
  ["M5", 11.292, 93.842],
  ["M5", 13.992, 93.842],
  ["M5", 16.692, 93.842],
  ["M5", 19.392, 93.842],
  ["M5", 22.092, 93.842],
  ["M5", 24.792, 93.842],
  ["M5", 27.492, 93.842],
  ["M5", 30.192, 93.842],
  ["M5", 32.892, 93.842],
  ["M5", 35.592, 93.842],
  ["M5", 38.292, 93.842],
  ["M5", 40.992, 93.842],
  ["M5", 43.692, 93.842],
  ["M5", 46.392, 93.842],
  ["M5", 49.092, 93.842],
  ["M5", 51.792, 93.842],
  ["M5", 54.492, 93.842],
  ["M5", 57.192, 93.842],
  ["M5", 59.892, 93.842],
  ["M5", 62.592, 93.842],
  ["M5", 65.292, 93.842],
  ["M5", 67.992, 93.842],
  ["M5", 70.692, 93.842],
  ["M5", 73.392, 93.842],
  ["M5", 76.092, 93.842],
  ["M5", 78.792, 93.842],
  ["M5", 81.492, 93.842],
  ["M5", 84.192, 93.842],
  ["M5", 86.892, 93.842],
  ["M5", 89.592, 93.842],
  ["M5", 92.292, 93.842],
  ["M5", 94.992, 93.842],
  ["M5", 97.692, 93.842],
  ["M5", 100.392, 93.842],
  ["M5", 103.092, 93.842],
  ["M5", 105.792, 93.842],
  ["M5", 108.492, 93.842],
  ["M5", 111.192, 93.842],
  ["M5", 113.892, 93.842],
  ["M5", 116.592, 93.842],
  ["M5", 119.292, 93.842],
  ["M5", 121.992, 93.842],
  ["M5", 124.692, 93.842],
  ["M5", 127.392, 93.842],
  ["M5", 130.092, 93.842],
  ["M5", 132.792, 93.842],
  ["M5", 135.492, 93.842],
  ["M5", 138.192, 93.842],
  ["M5", 140.892, 93.842],
  ["M5", 143.592, 93.842],
  ["M5", 146.292, 93.842],
  ["M5", 148.992, 93.842],
  ["M5", 151.692, 93.842],
  ["M5", 154.392, 93.842],
  ["M5", 157.092, 93.842],
  ["M5", 159.792, 93.842],
  ["M5", 162.492, 93.842],
  ["M5", 165.192, 93.842],
  ["M5", 167.892, 93.842],
  ["M5", 170.592, 93.842],
  ["M5", 173.292, 93.842],
  ["M5", 0.492, 104.838],
  ["M5", 3.192, 104.838],
  ["M5", 5.892, 104.838],
  ["M5", 8.592, 104.838],
  ["M5", 11.292, 104.838],
  ["M5", 13.992, 104.838],
  ["M5", 16.692, 104.838],
  ["M5", 19.392, 104.838],
  ["M5", 22.092, 104.838],
  ["M5", 24.792, 104.838],
  ["M5", 27.492, 104.838],
  ["M5", 30.192, 104.838],
  ["M5", 32.892, 104.838],
  ["M5", 35.592, 104.838],
  ["M5", 38.292, 104.838],
  ["M5", 40.992, 104.838],
  ["M5", 43.692, 104.838],
  ["M5", 46.392, 104.838],
  ["M5", 49.092, 104.838],
  ["M5", 51.792, 104.838],
  ["M5", 54.492, 104.838],
  ["M5", 57.192, 104.838],
  ["M5", 59.892, 104.838],
  ["M5", 62.592, 104.838],
  ["M5", 65.292, 104.838],
  ["M5", 67.992, 104.838],
  ["M5", 70.692, 104.838],
  ["M5", 73.392, 104.838],
  ["M5", 76.092, 104.838],
  ["M5", 78.792, 104.838],
  ["M5", 81.492, 104.838],
  ["M5", 84.192, 104.838],
  ["M5", 86.892, 104.838],
  ["M5", 89.592, 104.838],
  ["M5", 92.292, 104.838],
  ["M5", 94.992, 104.838],
  ["M5", 97.692, 104.838],
  ["M5", 100.392, 104.838],
  ["M5", 103.092, 104.838],
  ["M5", 105.792, 104.838],
  ["M5", 108.492, 104.838],
  ["M5", 111.192, 104.838],
  ["M5", 113.892, 104.838],
  ["M5", 116.592, 104.838],
  ["M5", 119.292, 104.838],
  ["M5", 121.992, 104.838],
  ["M5", 124.692, 104.838],
  ["M5", 127.392, 104.838],
  ["M5", 130.092, 104.838],
  ["M5", 132.792, 104.838],
  ["M5", 135.492, 104.838],
  ["M5", 138.192, 104.838],
  ["M5", 140.892, 104.838],
  ["M5", 143.592, 104.838],
  ["M5", 146.292, 104.838],
  ["M5", 148.992, 104.838],
  ["M5", 151.692, 104.838],
  ["M5", 154.392, 104.838],
  ["M5", 157.092, 104.838],
  ["M5", 159.792, 104.838],
  ["M5", 162.492, 104.838],
  ["M5", 165.192, 104.838],
  ["M5", 167.892, 104.838],
  ["M5", 170.592, 104.838],
  ["M5", 173.292, 104.838],
]

VSS = [
  ["M5", 0.300, 0.376],
  ["M5", 3.000, 0.376],
  ["M5", 5.700, 0.376],
  ["M5", 8.400, 0.376],
  ["M5", 11.100, 0.376],
  ["M5", 13.800, 0.376],
  ["M5", 16.500, 0.376],
  ["M5", 19.200, 0.376],
  ["M5", 21.900, 0.376],
  ["M5", 24.600, 0.376],
  ["M5", 27.300, 0.376],
  ["M5", 30.000, 0.376],
  ["M5", 32.700, 0.376],
  ["M5", 35.400, 0.376],
  ["M5", 38.100, 0.376],
  ["M5", 40.800, 0.376],
  ["M5", 43.500, 0.376],
  ["M5", 46.200, 0.376],
  ["M5", 48.900, 0.376],
  ["M5", 51.600, 0.376],
  ["M5", 54.300, 0.376],
  ["M5", 57.000, 0.376],
  ["M5", 59.700, 0.376],
  ["M5", 62.400, 0.376],
  ["M5", 65.100, 0.376],
  ["M5", 67.800, 0.376],
  ["M5", 70.500, 0.376],
  ["M5", 73.200, 0.376],
  ["M5", 75.900, 0.376],
  ["M5", 78.600, 0.376],
  ["M5", 81.300, 0.376],
  ["M5", 84.000, 0.376],
  ["M5", 86.700, 0.376],
  ["M5", 89.400, 0.376],
  ["M5", 92.100, 0.376],
  ["M5", 94.800, 0.376],
  ["M5", 97.500, 0.376],
  ["M5", 100.200, 0.376],
  ["M5", 102.900, 0.376],
  ["M5", 105.600, 0.376],
  ["M5", 108.300, 0.376],
  ["M5", 111.000, 0.376],
  ["M5", 113.700, 0.376],
  ["M5", 116.400, 0.376],
  ["M5", 119.100, 0.376],
  ["M5", 121.800, 0.376],
  ["M5", 124.500, 0.376],
  ["M5", 127.200, 0.376],
  ["M5", 129.900, 0.376],
  ["M5", 132.600, 0.376],
  ["M5", 135.300, 0.376],
  ["M5", 138.000, 0.376],
  ["M5", 140.700, 0.376],
  ["M5", 143.400, 0.376],
  ["M5", 146.100, 0.376],
  ["M5", 148.800, 0.376],
  ["M5", 151.500, 0.376],
  ["M5", 154.200, 0.376],
  ["M5", 156.900, 0.376],
  ["M5", 159.600, 0.376],
  ["M5", 162.300, 0.376],
  ["M5", 165.000, 0.376],
  ["M5", 167.700, 0.376],
  ["M5", 170.400, 0.376],
  ["M5", 173.100, 0.376],
  ["M5", 0.300, 11.372],
  ["M5", 3.000, 11.372],
  ["M5", 5.700, 11.372],
  ["M5", 8.400, 11.372],
  ["M5", 11.100, 11.372],
  ["M5", 13.800, 11.372],
  ["M5", 16.500, 11.372],
  ["M5", 19.200, 11.372],
  ["M5", 21.900, 11.372],
  ["M5", 24.600, 11.372],
  ["M5", 27.300, 11.372],
  ["M5", 30.000, 11.372],
  ["M5", 32.700, 11.372],
  ["M5", 35.400, 11.372],
  ["M5", 38.100, 11.372],
  ["M5", 40.800, 11.372],
  ["M5", 43.500, 11.372],
  ["M5", 46.200, 11.372],
  ["M5", 48.900, 11.372],
  ["M5", 51.600, 11.372],
  ["M5", 54.300, 11.372],
  ["M5", 57.000, 11.372],
  ["M5", 59.700, 11.372],
  ["M5", 62.400, 11.372],
  ["M5", 65.100, 11.372],
  ["M5", 67.800, 11.372],
  ["M5", 70.500, 11.372],
  ["M5", 73.200, 11.372],
  ["M5", 75.900, 11.372],
  ["M5", 78.600, 11.372],
  ["M5", 81.300, 11.372],
  ["M5", 84.000, 11.372],
  ["M5", 86.700, 11.372],
  ["M5", 89.400, 11.372],
  ["M5", 92.100, 11.372],
  ["M5", 94.800, 11.372],
  ["M5", 97.500, 11.372],
  ["M5", 100.200, 11.372],
  ["M5", 102.900, 11.372],
  ["M5", 105.600, 11.372],
  ["M5", 108.300, 11.372],
  ["M5", 111.000, 11.372],
  ["M5", 113.700, 11.372],
  ["M5", 116.400, 11.372],
  ["M5", 119.100, 11.372],
  ["M5", 121.800, 11.372],
  ["M5", 124.500, 11.372],
  ["M5", 127.200, 11.372],
  ["M5", 129.900, 11.372],
  ["M5", 132.600, 11.372],
  ["M5", 135.300, 11.372],
  ["M5", 138.000, 11.372],
  ["M5", 140.700, 11.372],
  ["M5", 143.400, 11.372],
  ["M5", 146.100, 11.372],
  ["M5", 148.800, 11.372],
  ["M5", 151.500, 11.372],
  ["M5", 154.200, 11.372],
  ["M5", 156.900, 11.372],
  ["M5", 159.600, 11.372],
  ["M5", 162.300, 11.372],
  ["M5", 165.000, 11.372],
  ["M5", 167.700, 11.372],
  ["M5", 170.400, 11.372],
  ["M5", 173.100, 11.372],
  ["M5", 0.300, 22.368],
  ["M5", 3.000, 22.368],
  ["M5", 5.700, 22.368],
  ["M5", 8.400, 22.368],
  ["M5", 11.100, 22.368],
  ["M5", 13.800, 22.368],
  ["M5", 16.500, 22.368],
  ["M5", 19.200, 22.368],
  ["M5", 21.900, 22.368],
  ["M5", 24.600, 22.368],
  ["M5", 27.300, 22.368],
  ["M5", 30.000, 22.368],
  ["M5", 32.700, 22.368],
  ["M5", 35.400, 22.368],
  ["M5", 38.100, 22.368],
  ["M5", 40.800, 22.368],
  ["M5", 43.500, 22.368],
  ["M5", 46.200, 22.368],
  ["M5", 48.900, 22.368],
  ["M5", 51.600, 22.368],
  ["M5", 54.300, 22.368],
  ["M5", 57.000, 22.368],
  ["M5", 59.700, 22.368],
  ["M5", 62.400, 22.368],
  ["M5", 65.100, 22.368],
  ["M5", 67.800, 22.368],
  ["M5", 70.500, 22.368],
  ["M5", 73.200, 22.368],
  ["M5", 75.900, 22.368],
  ["M5", 78.600, 22.368],
  ["M5", 81.300, 22.368],
  ["M5", 84.000, 22.368],
  ["M5", 86.700, 22.368],
  ["M5", 89.400, 22.368],
  ["M5", 92.100, 22.368],
  ["M5", 94.800, 22.368],
  ["M5", 97.500, 22.368],
  ["M5", 100.200, 22.368],
  ["M5", 102.900, 22.368],
  ["M5", 105.600, 22.368],
  ["M5", 108.300, 22.368],
  ["M5", 111.000, 22.368],
  ["M5", 113.700, 22.368],
  ["M5", 116.400, 22.368],
  ["M5", 119.100, 22.368],
  ["M5", 121.800, 22.368],
  ["M5", 124.500, 22.368],
  ["M5", 127.200, 22.368],
  ["M5", 129.900, 22.368],
  ["M5", 132.600, 22.368],
  ["M5", 135.300, 22.368],
  ["M5", 138.000, 22.368],
  ["M5", 140.700, 22.368],
  ["M5", 143.400, 22.368],
  ["M5", 146.100, 22.368],
  ["M5", 148.800, 22.368],
  ["M5", 151.500, 22.368],
  ["M5", 154.200, 22.368],
  ["M5", 156.900, 22.368],
  ["M5", 159.600, 22.368],
  ["M5", 162.300, 22.368],
  ["M5", 165.000, 22.368],
  ["M5", 167.700, 22.368],
  ["M5", 170.400, 22.368],
  ["M5", 173.100, 22.368],
  ["M5", 0.300, 33.364],
  ["M5", 3.000, 33.364],
  ["M5", 5.700, 33.364],
  ["M5", 8.400, 33.364],
  ["M5", 11.100, 33.364],
  ["M5", 13.800, 33.364],
  ["M5", 16.500, 33.364],
  ["M5", 19.200, 33.364],
  ["M5", 21.900, 33.364],
  ["M5", 24.600, 33.364],
  ["M5", 27.300, 33.364],
  ["M5", 30.000, 33.364],
  ["M5", 32.700, 33.364],
  ["M5", 35.400, 33.364],
  ["M5", 38.100, 33.364],
  ["M5", 40.800, 33.364],
  ["M5", 43.500, 33.364],
  ["M5", 46.200, 33.364],
  ["M5", 48.900, 33.364],
  ["M5", 51.600, 33.364],
  ["M5", 54.300, 33.364],
  ["M5", 57.000, 33.364],
  ["M5", 59.700, 33.364],
  ["M5", 62.400, 33.364],
  ["M5", 65.100, 33.364],
  ["M5", 67.800, 33.364],
  ["M5", 70.500, 33.364],
  ["M5", 73.200, 33.364],
  ["M5", 75.900, 33.364],
  ["M5", 78.600, 33.364],
  ["M5", 81.300, 33.364],
  ["M5", 84.000, 33.364],
  ["M5", 86.700, 33.364],
  ["M5", 89.400, 33.364],
  ["M5", 92.100, 33.364],
  ["M5", 94.800, 33.364],
  ["M5", 97.500, 33.364],
  ["M5", 100.200, 33.364],
  ["M5", 102.900, 33.364],
  ["M5", 105.600, 33.364],
  ["M5", 108.300, 33.364],
  ["M5", 111.000, 33.364],
  ["M5", 113.700, 33.364],
  ["M5", 116.400, 33.364],
  ["M5", 119.100, 33.364],
  ["M5", 121.800, 33.364],
  ["M5", 124.500, 33.364],
  ["M5", 127.200, 33.364],
  ["M5", 129.900, 33.364],
  ["M5", 132.600, 33.364],
  ["M5", 135.300, 33.364],
  ["M5", 138.000, 33.364],
  ["M5", 140.700, 33.364],
  ["M5", 143.400, 33.364],
  ["M5", 146.100, 33.364],
  ["M5", 148.800, 33.364],
  ["M5", 151.500, 33.364],
  ["M5", 154.200, 33.364],
  ["M5", 156.900, 33.364],
  ["M5", 159.600, 33.364],
  ["M5", 162.300, 33.364],
  ["M5", 165.000, 33.364],
  ["M5", 167.700, 33.364],
  ["M5", 170.400, 33.364],
  ["M5", 173.100, 33.364],
  ["M5", 0.300, 44.360],
  ["M5", 3.000, 44.360],
  ["M5", 5.700, 44.360],
  ["M5", 8.400, 44.360],
  ["M5", 11.100, 44.360],
  ["M5", 13.800, 44.360],
  ["M5", 16.500, 44.360],
  ["M5", 19.200, 44.360],
  ["M5", 21.900, 44.360],
  ["M5", 24.600, 44.360],
  ["M5", 27.300, 44.360],
  ["M5", 30.000, 44.360],
  ["M5", 32.700, 44.360],
  ["M5", 35.400, 44.360],
  ["M5", 38.100, 44.360],
  ["M5", 40.800, 44.360],
  ["M5", 43.500, 44.360],
  ["M5", 46.200, 44.360],
  ["M5", 48.900, 44.360],
  ["M5", 51.600, 44.360],
  ["M5", 54.300, 44.360],
  ["M5", 57.000, 44.360],
  ["M5", 59.700, 44.360],
  ["M5", 62.400, 44.360],
  ["M5", 65.100, 44.360],
  ["M5", 67.800, 44.360],
  ["M5", 70.500, 44.360],
  ["M5", 73.200, 44.360],
  ["M5", 75.900, 44.360],
  ["M5", 78.600, 44.360],
  ["M5", 81.300, 44.360],
  ["M5", 84.000, 44.360],
  ["M5", 86.700, 44.360],
  ["M5", 89.400, 44.360],
  ["M5", 92.100, 44.360],
  ["M5", 94.800, 44.360],
  ["M5", 97.500, 44.360],
  ["M5", 100.200, 44.360],
  ["M5", 102.900, 44.360],
  ["M5", 105.600, 44.360],
  ["M5", 108.300, 44.360],
  ["M5", 111.000, 44.360],
  ["M5", 113.700, 44.360],
  ["M5", 116.400, 44.360],
  ["M5", 119.100, 44.360],
  ["M5", 121.800, 44.360],
  ["M5", 124.500, 44.360],
  ["M5", 127.200, 44.360],
  ["M5", 129.900, 44.360],
  ["M5", 132.600, 44.360],
  ["M5", 135.300, 44.360],
  ["M5", 138.000, 44.360],
  ["M5", 140.700, 44.360],
  ["M5", 143.400, 44.360],
  ["M5", 146.100, 44.360],
  ["M5", 148.800, 44.360],
  ["M5", 151.500, 44.360],
  ["M5", 154.200, 44.360],
  ["M5", 156.900, 44.360],
  ["M5", 159.600, 44.360],
  ["M5", 162.300, 44.360],
  ["M5", 165.000, 44.360],
  ["M5", 167.700, 44.360],
  ["M5", 170.400, 44.360],
  ["M5", 173.100, 44.360],
  ["M5", 0.300, 55.356],
  ["M5", 3.000, 55.356],
  ["M5", 5.700, 55.356],
  ["M5", 8.400, 55.356],
  ["M5", 11.100, 55.356],
  ["M5", 13.800, 55.356],
  ["M5", 16.500, 55.356],
  ["M5", 19.200, 55.356],
  ["M5", 21.900, 55.356],
  ["M5", 24.600, 55.356],
  ["M5", 27.300, 55.356],
  ["M5", 30.000, 55.356],
  ["M5", 32.700, 55.356],
  ["M5", 35.400, 55.356],
  ["M5", 38.100, 55.356],
  ["M5", 40.800, 55.356],
  ["M5", 43.500, 55.356],
  ["M5", 46.200, 55.356],
  ["M5", 48.900, 55.356],
  ["M5", 51.600, 55.356],
  ["M5", 54.300, 55.356],
  ["M5", 57.000, 55.356],
  ["M5", 59.700, 55.356],
  ["M5", 62.400, 55.356],
  ["M5", 65.100, 55.356],
  ["M5", 67.800, 55.356],
  ["M5", 70.500, 55.356],
  ["M5", 73.200, 55.356],
  ["M5", 75.900, 55.356],
  ["M5", 78.600, 55.356],
  ["M5", 81.300, 55.356],
  ["M5", 84.000, 55.356],
  ["M5", 86.700, 55.356],
  ["M5", 89.400, 55.356],
  ["M5", 92.100, 55.356],
  ["M5", 94.800, 55.356],
  ["M5", 97.500, 55.356],
  ["M5", 100.200, 55.356],
  ["M5", 102.900, 55.356],
  ["M5", 105.600, 55.356],
  ["M5", 108.300, 55.356],
  ["M5", 111.000, 55.356],
  ["M5", 113.700, 55.356],
  ["M5", 116.400, 55.356],
  ["M5", 119.100, 55.356],
  ["M5", 121.800, 55.356],
  ["M5", 124.500, 55.356],
  ["M5", 127.200, 55.356],
  ["M5", 129.900, 55.356],
  ["M5", 132.600, 55.356],
  ["M5", 135.300, 55.356],
  ["M5", 138.000, 55.356],
  ["M5", 140.700, 55.356],
  ["M5", 143.400, 55.356],
  ["M5", 146.100, 55.356],
  ["M5", 148.800, 55.356],
  ["M5", 151.500, 55.356],
  ["M5", 154.200, 55.356],
  ["M5", 156.900, 55.356],
  ["M5", 159.600, 55.356],
  ["M5", 162.300, 55.356],
  ["M5", 165.000, 55.356],
  ["M5", 167.700, 55.356],
  ["M5", 170.400, 55.356],
  ["M5", 173.100, 55.356],
  ["M5", 0.300, 66.352],
  ["M5", 3.000, 66.352],
  ["M5", 5.700, 66.352],
  ["M5", 8.400, 66.352],
  ["M5", 11.100, 66.352],
  ["M5", 13.800, 66.352],
  ["M5", 16.500, 66.352],
  ["M5", 19.200, 66.352],
  ["M5", 21.900, 66.352],
  ["M5", 24.600, 66.352],
  ["M5", 27.300, 66.352],
  ["M5", 30.000, 66.352],
  ["M5", 32.700, 66.352],
  ["M5", 35.400, 66.352],
  ["M5", 38.100, 66.352],
  ["M5", 40.800, 66.352],
  ["M5", 43.500, 66.352],
  ["M5", 46.200, 66.352],
  ["M5", 48.900, 66.352],
  ["M5", 51.600, 66.352],
  ["M5", 54.300, 66.352],
  ["M5", 57.000, 66.352],
  ["M5", 59.700, 66.352],
  ["M5", 62.400, 66.352],
  ["M5", 65.100, 66.352],
  ["M5", 67.800, 66.352],
  ["M5", 70.500, 66.352],
  ["M5", 73.200, 66.352],
  ["M5", 75.900, 66.352],
  ["M5", 78.600, 66.352],
  ["M5", 81.300, 66.352],
  ["M5", 84.000, 66.352],
  ["M5", 86.700, 66.352],
  ["M5", 89.400, 66.352],
  ["M5", 92.100, 66.352],
  ["M5", 94.800, 66.352],
  ["M5", 97.500, 66.352],
  ["M5", 100.200, 66.352],
  ["M5", 102.900, 66.352],
  ["M5", 105.600, 66.352],
  ["M5", 108.300, 66.352],
  ["M5", 111.000, 66.352],
  ["M5", 113.700, 66.352],
  ["M5", 116.400, 66.352],
  ["M5", 119.100, 66.352],
  ["M5", 121.800, 66.352],
  ["M5", 124.500, 66.352],
  ["M5", 127.200, 66.352],
  ["M5", 129.900, 66.352],
  ["M5", 132.600, 66.352],
  ["M5", 135.300, 66.352],
  ["M5", 138.000, 66.352],
  ["M5", 140.700, 66.352],
  ["M5", 143.400, 66.352],
  ["M5", 146.100, 66.352],
  ["M5", 148.800, 66.352],
  ["M5", 151.500, 66.352],
  ["M5", 154.200, 66.352],
  ["M5", 156.900, 66.352],
  ["M5", 159.600, 66.352],
  ["M5", 162.300, 66.352],
  ["M5", 165.000, 66.352],
  ["M5", 167.700, 66.352],
  ["M5", 170.400, 66.352],
  ["M5", 173.100, 66.352],
  ["M5", 0.300, 77.348],
  ["M5", 3.000, 77.348],
  ["M5", 5.700, 77.348],
  ["M5", 8.400, 77.348],
  ["M5", 11.100, 77.348],
  ["M5", 13.800, 77.348],
  ["M5", 16.500, 77.348],
  ["M5", 19.200, 77.348],
  ["M5", 21.900, 77.348],
  ["M5", 24.600, 77.348],
  ["M5", 27.300, 77.348],
  ["M5", 30.000, 77.348],
  ["M5", 32.700, 77.348],
  ["M5", 35.400, 77.348],
  ["M5", 38.100, 77.348],
  ["M5", 40.800, 77.348],
  ["M5", 43.500, 77.348],
  ["M5", 46.200, 77.348],
  ["M5", 48.900, 77.348],
  ["M5", 51.600, 77.348],
  ["M5", 54.300, 77.348],
  ["M5", 57.000, 77.348],
  ["M5", 59.700, 77.348],
  ["M5", 62.400, 77.348],
  ["M5", 65.100, 77.348],
  ["M5", 67.800, 77.348],
  ["M5", 70.500, 77.348],
  ["M5", 73.200, 77.348],
  ["M5", 75.900, 77.348],
  ["M5", 78.600, 77.348],
  ["M5", 81.300, 77.348],
  ["M5", 84.000, 77.348],
  ["M5", 86.700, 77.348],
  ["M5", 89.400, 77.348],
  ["M5", 92.100, 77.348],
  ["M5", 94.800, 77.348],
  ["M5", 97.500, 77.348],
  ["M5", 100.200, 77.348],
  ["M5", 102.900, 77.348],
  ["M5", 105.600, 77.348],
  ["M5", 108.300, 77.348],
  ["M5", 111.000, 77.348],
  ["M5", 113.700, 77.348],
  ["M5", 116.400, 77.348],
  ["M5", 119.100, 77.348],
  ["M5", 121.800, 77.348],
  ["M5", 124.500, 77.348],
  ["M5", 127.200, 77.348],
  ["M5", 129.900, 77.348],
  ["M5", 132.600, 77.348],
  ["M5", 135.300, 77.348],
  ["M5", 138.000, 77.348],
  ["M5", 140.700, 77.348],
  ["M5", 143.400, 77.348],
  ["M5", 146.100, 77.348],
  ["M5", 148.800, 77.348],
  ["M5", 151.500, 77.348],
  ["M5", 154.200, 77.348],
  ["M5", 156.900, 77.348],
  ["M5", 159.600, 77.348],
  ["M5", 162.300, 77.348],
  ["M5", 165.000, 77.348],
  ["M5", 167.700, 77.348],
  ["M5", 170.400, 77.348],
  ["M5", 173.100, 77.348],
  ["M5", 0.300, 88.344],
  ["M5", 3.000, 88.344],
  ["M5", 5.700, 88.344],
  ["M5", 8.400, 88.344],
  ["M5", 11.100, 88.344],
  ["M5", 13.800, 88.344],
  ["M5", 16.500, 88.344],
  ["M5", 19.200, 88.344],
  ["M5", 21.900, 88.344],
  ["M5", 24.600, 88.344],
  ["M5", 27.300, 88.344],
  ["M5", 30.000, 88.344],
  ["M5", 32.700, 88.344],
  ["M5", 35.400, 88.344],
  ["M5", 38.100, 88.344],
  ["M5", 40.800, 88.344],
  ["M5", 43.500, 88.344],
  ["M5", 46.200, 88.344],
  ["M5", 48.900, 88.344],
  ["M5", 51.600, 88.344],
  ["M5", 54.300, 88.344],
  ["M5", 57.000, 88.344],
  ["M5", 59.700, 88.344],
  ["M5", 62.400, 88.344],
  ["M5", 65.100, 88.344],
  ["M5", 67.800, 88.344],
  ["M5", 70.500, 88.344],
  ["M5", 73.200, 88.344],
  ["M5", 75.900, 88.344],
  ["M5", 78.600, 88.344],
  ["M5", 81.300, 88.344],
  ["M5", 84.000, 88.344],
  ["M5", 86.700, 88.344],
  ["M5", 89.400, 88.344],
  ["M5", 92.100, 88.344],
  ["M5", 94.800, 88.344],
  ["M5", 97.500, 88.344],
  ["M5", 100.200, 88.344],
  ["M5", 102.900, 88.344],
  ["M5", 105.600, 88.344],
  ["M5", 108.300, 88.344],
  ["M5", 111.000, 88.344],
  ["M5", 113.700, 88.344],
  ["M5", 116.400, 88.344],
  ["M5", 119.100, 88.344],
  ["M5", 121.800, 88.344],
  ["M5", 124.500, 88.344],
  ["M5", 127.200, 88.344],
  ["M5", 129.900, 88.344],
  ["M5", 132.600, 88.344],
  ["M5", 135.300, 88.344],
  ["M5", 138.000, 88.344],
  ["M5", 140.700, 88.344],
  ["M5", 143.400, 88.344],
  ["M5", 146.100, 88.344],
  ["M5", 148.800, 88.344],
  ["M5", 151.500, 88.344],
  ["M5", 154.200, 88.344],
  ["M5", 156.900, 88.344],
  ["M5", 159.600, 88.344],
  ["M5", 162.300, 88.344],
  ["M5", 165.000, 88.344],
  ["M5", 167.700, 88.344],
  ["M5", 170.400, 88.344],
  ["M5", 173.100, 88.344],
  ["M5", 0.300, 99.340],
  ["M5", 3.000, 99.340],
  ["M5", 5.700, 99.340],
  ["M5", 8.400, 99.340],
  ["M5", 11.100, 99.340],
  ["M5", 13.800, 99.340],
  ["M5", 16.500, 99.340],
  ["M5", 19.200, 99.340],
  ["M5", 21.900, 99.340],
  ["M5", 24.600, 99.340],
  ["M5", 27.300, 99.340],
  ["M5", 30.000, 99.340],
  ["M5", 32.700, 99.340],
  ["M5", 35.400, 99.340],
  ["M5", 38.100, 99.340],
  ["M5", 40.800, 99.340],
  ["M5", 43.500, 99.340],
  ["M5", 46.200, 99.340],
  ["M5", 48.900, 99.340],
  ["M5", 51.600, 99.340],
  ["M5", 54.300, 99.340],
  ["M5", 57.000, 99.340],
  ["M5", 59.700, 99.340],
  ["M5", 62.400, 99.340],
  ["M5", 65.100, 99.340],
  ["M5", 67.800, 99.340],
  ["M5", 70.500, 99.340],
  ["M5", 73.200, 99.340],
  ["M5", 75.900, 99.340],
  ["M5", 78.600, 99.340],
  ["M5", 81.300, 99.340],
  ["M5", 84.000, 99.340],
  ["M5", 86.700, 99.340],
  ["M5", 89.400, 99.340],
  ["M5", 92.100, 99.340],
  ["M5", 94.800, 99.340],
  ["M5", 97.500, 99.340],
  ["M5", 100.200, 99.340],
  ["M5", 102.900, 99.340],
  ["M5", 105.600, 99.340],
  ["M5", 108.300, 99.340],
  ["M5", 111.000, 99.340],
  ["M5", 113.700, 99.340],
  ["M5", 116.400, 99.340],
  ["M5", 119.100, 99.340],
  ["M5", 121.800, 99.340],
  ["M5", 124.500, 99.340],
  ["M5", 127.200, 99.340],
  ["M5", 129.900, 99.340],
  ["M5", 132.600, 99.340],
  ["M5", 135.300, 99.340],
  ["M5", 138.000, 99.340],
  ["M5", 140.700, 99.340],
  ["M5", 143.400, 99.340],
  ["M5", 146.100, 99.340],
  ["M5", 148.800, 99.340],
  ["M5", 151.500, 99.340],
  ["M5", 154.200, 99.340],
  ["M5", 156.900, 99.340],
  ["M5", 159.600, 99.340],
  ["M5", 162.300, 99.340],
  ["M5", 165.000, 99.340],
  ["M5", 167.700, 99.340],
  ["M5", 170.400, 99.340],
  ["M5", 173.100, 99.340],
  ["M5", 0.300, 110.336],
  ["M5", 3.000, 110.336],
  ["M5", 5.700, 110.336],
  ["M5", 8.400, 110.336],
  ["M5", 11.100, 110.336],
  ["M5", 13.800, 110.336],
  ["M5", 16.500, 110.336],
  ["M5", 19.200, 110.336],
  ["M5", 21.900, 110.336],
  ["M5", 24.600, 110.336],
  ["M5", 27.300, 110.336],
  ["M5", 30.000, 110.336],
  ["M5", 32.700, 110.336],
  ["M5", 35.400, 110.336],
  ["M5", 38.100, 110.336],
  ["M5", 40.800, 110.336],
  ["M5", 43.500, 110.336],
  ["M5", 46.200, 110.336],
  ["M5", 48.900, 110.336],
  ["M5", 51.600, 110.336],
  ["M5", 54.300, 110.336],
  ["M5", 57.000, 110.336],
  ["M5", 59.700, 110.336],
  ["M5", 62.400, 110.336],
  ["M5", 65.100, 110.336],
  ["M5", 67.800, 110.336],
  ["M5", 70.500, 110.336],
  ["M5", 73.200, 110.336],
  ["M5", 75.900, 110.336],
  ["M5", 78.600, 110.336],
  ["M5", 81.300, 110.336],
  ["M5", 84.000, 110.336],
  ["M5", 86.700, 110.336],
  ["M5", 89.400, 110.336],
  ["M5", 92.100, 110.336],
  ["M5", 94.800, 110.336],
  ["M5", 97.500, 110.336],
  ["M5", 100.200, 110.336],
  ["M5", 102.900, 110.336],
  ["M5", 105.600, 110.336],
  ["M5", 108.300, 110.336],
  ["M5", 111.000, 110.336],
  ["M5", 113.700, 110.336],
  ["M5", 116.400, 110.336],
  ["M5", 119.100, 110.336],
  ["M5", 121.800, 110.336],
  ["M5", 124.500, 110.336],
  ["M5", 127.200, 110.336],
  ["M5", 129.900, 110.336],
  ["M5", 132.600, 110.336],
  ["M5", 135.300, 110.336],
  ["M5", 138.000, 110.336],
  ["M5", 140.700, 110.336],
  ["M5", 143.400, 110.336],
  ["M5", 146.100, 110.336],
  ["M5", 148.800, 110.336],
  ["M5", 151.500, 110.336],
  ["M5", 154.200, 110.336],
  ["M5", 156.900, 110.336],
  ["M5", 159.600, 110.336],
  ["M5", 162.300, 110.336],
  ["M5", 165.000, 110.336],
  ["M5", 167.700, 110.336],
  ["M5", 170.400, 110.336],
  ["M5", 173.100, 110.336],
]
