# Each rail is fed from bumps at alternate crossings of its own M8 and M9
# strap bundles, one bump for every 4,050 um2, and each bump from points
# along the four M9 straps of its bundle under a 16 um pad. The east VDD
# bundles keep three straps, because the fourth would lie past the core.
[power]
sources.VDD = [
  ["M9", 29.21, 31.36], ["M9", 29.21, 35.36], ["M9", 29.21, 39.36], ["M9", 29.21, 43.36],
  ["M9", 29.21, 47.36], ["M9", 33.71, 31.36], ["M9", 33.71, 35.36], ["M9", 33.71, 39.36],
  ["M9", 33.71, 43.36], ["M9", 33.71, 47.36], ["M9", 38.21, 31.36], ["M9", 38.21, 35.36],
  ["M9", 38.21, 39.36], ["M9", 38.21, 43.36], ["M9", 38.21, 47.36], ["M9", 42.71, 31.36],
  ["M9", 42.71, 35.36], ["M9", 42.71, 39.36], ["M9", 42.71, 43.36], ["M9", 42.71, 47.36],
  ["M9", 29.21, 121.36], ["M9", 29.21, 125.36], ["M9", 29.21, 129.36], ["M9", 29.21, 133.36],
  ["M9", 29.21, 137.36], ["M9", 33.71, 121.36], ["M9", 33.71, 125.36], ["M9", 33.71, 129.36],
  ["M9", 33.71, 133.36], ["M9", 33.71, 137.36], ["M9", 38.21, 121.36], ["M9", 38.21, 125.36],
  ["M9", 38.21, 129.36], ["M9", 38.21, 133.36], ["M9", 38.21, 137.36], ["M9", 42.71, 121.36],
  ["M9", 42.71, 125.36], ["M9", 42.71, 129.36], ["M9", 42.71, 133.36], ["M9", 42.71, 137.36],
  ["M9", 74.21, 76.36], ["M9", 74.21, 80.36], ["M9", 74.21, 84.36], ["M9", 74.21, 88.36],
  ["M9", 74.21, 92.36], ["M9", 78.71, 76.36], ["M9", 78.71, 80.36], ["M9", 78.71, 84.36],
  ["M9", 78.71, 88.36], ["M9", 78.71, 92.36], ["M9", 83.21, 76.36], ["M9", 83.21, 80.36],
  ["M9", 83.21, 84.36], ["M9", 83.21, 88.36], ["M9", 83.21, 92.36], ["M9", 87.71, 76.36],
  ["M9", 87.71, 80.36], ["M9", 87.71, 84.36], ["M9", 87.71, 88.36], ["M9", 87.71, 92.36],
  ["M9", 119.21, 31.36], ["M9", 119.21, 35.36], ["M9", 119.21, 39.36], ["M9", 119.21, 43.36],
  ["M9", 119.21, 47.36], ["M9", 123.71, 31.36], ["M9", 123.71, 35.36], ["M9", 123.71, 39.36],
  ["M9", 123.71, 43.36], ["M9", 123.71, 47.36], ["M9", 128.21, 31.36], ["M9", 128.21, 35.36],
  ["M9", 128.21, 39.36], ["M9", 128.21, 43.36], ["M9", 128.21, 47.36], ["M9", 132.71, 31.36],
  ["M9", 132.71, 35.36], ["M9", 132.71, 39.36], ["M9", 132.71, 43.36], ["M9", 132.71, 47.36],
  ["M9", 119.21, 121.36], ["M9", 119.21, 125.36], ["M9", 119.21, 129.36], ["M9", 119.21, 133.36],
  ["M9", 119.21, 137.36], ["M9", 123.71, 121.36], ["M9", 123.71, 125.36], ["M9", 123.71, 129.36],
  ["M9", 123.71, 133.36], ["M9", 123.71, 137.36], ["M9", 128.21, 121.36], ["M9", 128.21, 125.36],
  ["M9", 128.21, 129.36], ["M9", 128.21, 133.36], ["M9", 128.21, 137.36], ["M9", 132.71, 121.36],
  ["M9", 132.71, 125.36], ["M9", 132.71, 129.36], ["M9", 132.71, 133.36], ["M9", 132.71, 137.36],
  ["M9", 164.21, 76.36], ["M9", 164.21, 80.36], ["M9", 164.21, 84.36], ["M9", 164.21, 88.36],
  ["M9", 164.21, 92.36], ["M9", 168.71, 76.36], ["M9", 168.71, 80.36], ["M9", 168.71, 84.36],
  ["M9", 168.71, 88.36], ["M9", 168.71, 92.36], ["M9", 173.21, 76.36], ["M9", 173.21, 80.36],
  ["M9", 173.21, 84.36], ["M9", 173.21, 88.36], ["M9", 173.21, 92.36], ["M9", 177.71, 76.36],
  ["M9", 177.71, 80.36], ["M9", 177.71, 84.36], ["M9", 177.71, 88.36], ["M9", 177.71, 92.36],
  ["M9", 209.21, 31.36], ["M9", 209.21, 35.36], ["M9", 209.21, 39.36], ["M9", 209.21, 43.36],
  ["M9", 209.21, 47.36], ["M9", 213.71, 31.36], ["M9", 213.71, 35.36], ["M9", 213.71, 39.36],
  ["M9", 213.71, 43.36], ["M9", 213.71, 47.36], ["M9", 218.21, 31.36], ["M9", 218.21, 35.36],
  ["M9", 218.21, 39.36], ["M9", 218.21, 43.36], ["M9", 218.21, 47.36], ["M9", 222.71, 31.36],
  ["M9", 222.71, 35.36], ["M9", 222.71, 39.36], ["M9", 222.71, 43.36], ["M9", 222.71, 47.36],
  ["M9", 209.21, 121.36], ["M9", 209.21, 125.36], ["M9", 209.21, 129.36], ["M9", 209.21, 133.36],
  ["M9", 209.21, 137.36], ["M9", 213.71, 121.36], ["M9", 213.71, 125.36], ["M9", 213.71, 129.36],
  ["M9", 213.71, 133.36], ["M9", 213.71, 137.36], ["M9", 218.21, 121.36], ["M9", 218.21, 125.36],
  ["M9", 218.21, 129.36], ["M9", 218.21, 133.36], ["M9", 218.21, 137.36], ["M9", 222.71, 121.36],
  ["M9", 222.71, 125.36], ["M9", 222.71, 129.36], ["M9", 222.71, 133.36], ["M9", 222.71, 137.36],
  ["M9", 254.21, 76.36], ["M9", 254.21, 80.36], ["M9", 254.21, 84.36], ["M9", 254.21, 88.36],
  ["M9", 254.21, 92.36], ["M9", 258.71, 76.36], ["M9", 258.71, 80.36], ["M9", 258.71, 84.36],
  ["M9", 258.71, 88.36], ["M9", 258.71, 92.36], ["M9", 263.21, 76.36], ["M9", 263.21, 80.36],
  ["M9", 263.21, 84.36], ["M9", 263.21, 88.36], ["M9", 263.21, 92.36], ["M9", 267.71, 76.36],
  ["M9", 267.71, 80.36], ["M9", 267.71, 84.36], ["M9", 267.71, 88.36], ["M9", 267.71, 92.36],
  ["M9", 299.21, 31.36], ["M9", 299.21, 35.36], ["M9", 299.21, 39.36], ["M9", 299.21, 43.36],
  ["M9", 299.21, 47.36], ["M9", 303.71, 31.36], ["M9", 303.71, 35.36], ["M9", 303.71, 39.36],
  ["M9", 303.71, 43.36], ["M9", 303.71, 47.36], ["M9", 308.21, 31.36], ["M9", 308.21, 35.36],
  ["M9", 308.21, 39.36], ["M9", 308.21, 43.36], ["M9", 308.21, 47.36], ["M9", 299.21, 121.36],
  ["M9", 299.21, 125.36], ["M9", 299.21, 129.36], ["M9", 299.21, 133.36], ["M9", 299.21, 137.36],
  ["M9", 303.71, 121.36], ["M9", 303.71, 125.36], ["M9", 303.71, 129.36], ["M9", 303.71, 133.36],
  ["M9", 303.71, 137.36], ["M9", 308.21, 121.36], ["M9", 308.21, 125.36], ["M9", 308.21, 129.36],
  ["M9", 308.21, 133.36], ["M9", 308.21, 137.36],
]
sources.VSS = [
  ["M9", 6.71, 8.86], ["M9", 6.71, 12.86], ["M9", 6.71, 16.86], ["M9", 6.71, 20.86],
  ["M9", 6.71, 24.86], ["M9", 11.21, 8.86], ["M9", 11.21, 12.86], ["M9", 11.21, 16.86],
  ["M9", 11.21, 20.86], ["M9", 11.21, 24.86], ["M9", 15.71, 8.86], ["M9", 15.71, 12.86],
  ["M9", 15.71, 16.86], ["M9", 15.71, 20.86], ["M9", 15.71, 24.86], ["M9", 20.21, 8.86],
  ["M9", 20.21, 12.86], ["M9", 20.21, 16.86], ["M9", 20.21, 20.86], ["M9", 20.21, 24.86],
  ["M9", 6.71, 98.86], ["M9", 6.71, 102.86], ["M9", 6.71, 106.86], ["M9", 6.71, 110.86],
  ["M9", 6.71, 114.86], ["M9", 11.21, 98.86], ["M9", 11.21, 102.86], ["M9", 11.21, 106.86],
  ["M9", 11.21, 110.86], ["M9", 11.21, 114.86], ["M9", 15.71, 98.86], ["M9", 15.71, 102.86],
  ["M9", 15.71, 106.86], ["M9", 15.71, 110.86], ["M9", 15.71, 114.86], ["M9", 20.21, 98.86],
  ["M9", 20.21, 102.86], ["M9", 20.21, 106.86], ["M9", 20.21, 110.86], ["M9", 20.21, 114.86],
  ["M9", 51.71, 53.86], ["M9", 51.71, 57.86], ["M9", 51.71, 61.86], ["M9", 51.71, 65.86],
  ["M9", 51.71, 69.86], ["M9", 56.21, 53.86], ["M9", 56.21, 57.86], ["M9", 56.21, 61.86],
  ["M9", 56.21, 65.86], ["M9", 56.21, 69.86], ["M9", 60.71, 53.86], ["M9", 60.71, 57.86],
  ["M9", 60.71, 61.86], ["M9", 60.71, 65.86], ["M9", 60.71, 69.86], ["M9", 65.21, 53.86],
  ["M9", 65.21, 57.86], ["M9", 65.21, 61.86], ["M9", 65.21, 65.86], ["M9", 65.21, 69.86],
  ["M9", 51.71, 143.86], ["M9", 51.71, 147.86], ["M9", 51.71, 151.86], ["M9", 51.71, 155.86],
  ["M9", 51.71, 159.86], ["M9", 56.21, 143.86], ["M9", 56.21, 147.86], ["M9", 56.21, 151.86],
  ["M9", 56.21, 155.86], ["M9", 56.21, 159.86], ["M9", 60.71, 143.86], ["M9", 60.71, 147.86],
  ["M9", 60.71, 151.86], ["M9", 60.71, 155.86], ["M9", 60.71, 159.86], ["M9", 65.21, 143.86],
  ["M9", 65.21, 147.86], ["M9", 65.21, 151.86], ["M9", 65.21, 155.86], ["M9", 65.21, 159.86],
  ["M9", 96.71, 8.86], ["M9", 96.71, 12.86], ["M9", 96.71, 16.86], ["M9", 96.71, 20.86],
  ["M9", 96.71, 24.86], ["M9", 101.21, 8.86], ["M9", 101.21, 12.86], ["M9", 101.21, 16.86],
  ["M9", 101.21, 20.86], ["M9", 101.21, 24.86], ["M9", 105.71, 8.86], ["M9", 105.71, 12.86],
  ["M9", 105.71, 16.86], ["M9", 105.71, 20.86], ["M9", 105.71, 24.86], ["M9", 110.21, 8.86],
  ["M9", 110.21, 12.86], ["M9", 110.21, 16.86], ["M9", 110.21, 20.86], ["M9", 110.21, 24.86],
  ["M9", 96.71, 98.86], ["M9", 96.71, 102.86], ["M9", 96.71, 106.86], ["M9", 96.71, 110.86],
  ["M9", 96.71, 114.86], ["M9", 101.21, 98.86], ["M9", 101.21, 102.86], ["M9", 101.21, 106.86],
  ["M9", 101.21, 110.86], ["M9", 101.21, 114.86], ["M9", 105.71, 98.86], ["M9", 105.71, 102.86],
  ["M9", 105.71, 106.86], ["M9", 105.71, 110.86], ["M9", 105.71, 114.86], ["M9", 110.21, 98.86],
  ["M9", 110.21, 102.86], ["M9", 110.21, 106.86], ["M9", 110.21, 110.86], ["M9", 110.21, 114.86],
  ["M9", 141.71, 53.86], ["M9", 141.71, 57.86], ["M9", 141.71, 61.86], ["M9", 141.71, 65.86],
  ["M9", 141.71, 69.86], ["M9", 146.21, 53.86], ["M9", 146.21, 57.86], ["M9", 146.21, 61.86],
  ["M9", 146.21, 65.86], ["M9", 146.21, 69.86], ["M9", 150.71, 53.86], ["M9", 150.71, 57.86],
  ["M9", 150.71, 61.86], ["M9", 150.71, 65.86], ["M9", 150.71, 69.86], ["M9", 155.21, 53.86],
  ["M9", 155.21, 57.86], ["M9", 155.21, 61.86], ["M9", 155.21, 65.86], ["M9", 155.21, 69.86],
  ["M9", 141.71, 143.86], ["M9", 141.71, 147.86], ["M9", 141.71, 151.86], ["M9", 141.71, 155.86],
  ["M9", 141.71, 159.86], ["M9", 146.21, 143.86], ["M9", 146.21, 147.86], ["M9", 146.21, 151.86],
  ["M9", 146.21, 155.86], ["M9", 146.21, 159.86], ["M9", 150.71, 143.86], ["M9", 150.71, 147.86],
  ["M9", 150.71, 151.86], ["M9", 150.71, 155.86], ["M9", 150.71, 159.86], ["M9", 155.21, 143.86],
  ["M9", 155.21, 147.86], ["M9", 155.21, 151.86], ["M9", 155.21, 155.86], ["M9", 155.21, 159.86],
  ["M9", 186.71, 8.86], ["M9", 186.71, 12.86], ["M9", 186.71, 16.86], ["M9", 186.71, 20.86],
  ["M9", 186.71, 24.86], ["M9", 191.21, 8.86], ["M9", 191.21, 12.86], ["M9", 191.21, 16.86],
  ["M9", 191.21, 20.86], ["M9", 191.21, 24.86], ["M9", 195.71, 8.86], ["M9", 195.71, 12.86],
  ["M9", 195.71, 16.86], ["M9", 195.71, 20.86], ["M9", 195.71, 24.86], ["M9", 200.21, 8.86],
  ["M9", 200.21, 12.86], ["M9", 200.21, 16.86], ["M9", 200.21, 20.86], ["M9", 200.21, 24.86],
  ["M9", 186.71, 98.86], ["M9", 186.71, 102.86], ["M9", 186.71, 106.86], ["M9", 186.71, 110.86],
  ["M9", 186.71, 114.86], ["M9", 191.21, 98.86], ["M9", 191.21, 102.86], ["M9", 191.21, 106.86],
  ["M9", 191.21, 110.86], ["M9", 191.21, 114.86], ["M9", 195.71, 98.86], ["M9", 195.71, 102.86],
  ["M9", 195.71, 106.86], ["M9", 195.71, 110.86], ["M9", 195.71, 114.86], ["M9", 200.21, 98.86],
  ["M9", 200.21, 102.86], ["M9", 200.21, 106.86], ["M9", 200.21, 110.86], ["M9", 200.21, 114.86],
  ["M9", 231.71, 53.86], ["M9", 231.71, 57.86], ["M9", 231.71, 61.86], ["M9", 231.71, 65.86],
  ["M9", 231.71, 69.86], ["M9", 236.21, 53.86], ["M9", 236.21, 57.86], ["M9", 236.21, 61.86],
  ["M9", 236.21, 65.86], ["M9", 236.21, 69.86], ["M9", 240.71, 53.86], ["M9", 240.71, 57.86],
  ["M9", 240.71, 61.86], ["M9", 240.71, 65.86], ["M9", 240.71, 69.86], ["M9", 245.21, 53.86],
  ["M9", 245.21, 57.86], ["M9", 245.21, 61.86], ["M9", 245.21, 65.86], ["M9", 245.21, 69.86],
  ["M9", 231.71, 143.86], ["M9", 231.71, 147.86], ["M9", 231.71, 151.86], ["M9", 231.71, 155.86],
  ["M9", 231.71, 159.86], ["M9", 236.21, 143.86], ["M9", 236.21, 147.86], ["M9", 236.21, 151.86],
  ["M9", 236.21, 155.86], ["M9", 236.21, 159.86], ["M9", 240.71, 143.86], ["M9", 240.71, 147.86],
  ["M9", 240.71, 151.86], ["M9", 240.71, 155.86], ["M9", 240.71, 159.86], ["M9", 245.21, 143.86],
  ["M9", 245.21, 147.86], ["M9", 245.21, 151.86], ["M9", 245.21, 155.86], ["M9", 245.21, 159.86],
  ["M9", 276.71, 8.86], ["M9", 276.71, 12.86], ["M9", 276.71, 16.86], ["M9", 276.71, 20.86],
  ["M9", 276.71, 24.86], ["M9", 281.21, 8.86], ["M9", 281.21, 12.86], ["M9", 281.21, 16.86],
  ["M9", 281.21, 20.86], ["M9", 281.21, 24.86], ["M9", 285.71, 8.86], ["M9", 285.71, 12.86],
  ["M9", 285.71, 16.86], ["M9", 285.71, 20.86], ["M9", 285.71, 24.86], ["M9", 290.21, 8.86],
  ["M9", 290.21, 12.86], ["M9", 290.21, 16.86], ["M9", 290.21, 20.86], ["M9", 290.21, 24.86],
  ["M9", 276.71, 98.86], ["M9", 276.71, 102.86], ["M9", 276.71, 106.86], ["M9", 276.71, 110.86],
  ["M9", 276.71, 114.86], ["M9", 281.21, 98.86], ["M9", 281.21, 102.86], ["M9", 281.21, 106.86],
  ["M9", 281.21, 110.86], ["M9", 281.21, 114.86], ["M9", 285.71, 98.86], ["M9", 285.71, 102.86],
  ["M9", 285.71, 106.86], ["M9", 285.71, 110.86], ["M9", 285.71, 114.86], ["M9", 290.21, 98.86],
  ["M9", 290.21, 102.86], ["M9", 290.21, 106.86], ["M9", 290.21, 110.86], ["M9", 290.21, 114.86],
]
