# Bump feed points on M9, written by the power grid step for a die of 217.080 x 347.490 um
[power]
sources.VDD = [["M9", 25.728, 42.745], ["M9", 25.728, 46.745], ["M9", 25.728, 50.745], ["M9", 25.728, 54.745], ["M9", 31.978, 42.745], ["M9", 31.978, 46.745], ["M9", 31.978, 50.745], ["M9", 31.978, 54.745], ["M9", 38.228, 42.745], ["M9", 38.228, 46.745], ["M9", 38.228, 50.745], ["M9", 38.228, 54.745], ["M9", 25.728, 142.745], ["M9", 25.728, 146.745], ["M9", 25.728, 150.745], ["M9", 25.728, 154.745], ["M9", 31.978, 142.745], ["M9", 31.978, 146.745], ["M9", 31.978, 150.745], ["M9", 31.978, 154.745], ["M9", 38.228, 142.745], ["M9", 38.228, 146.745], ["M9", 38.228, 150.745], ["M9", 38.228, 154.745], ["M9", 25.728, 242.745], ["M9", 25.728, 246.745], ["M9", 25.728, 250.745], ["M9", 25.728, 254.745], ["M9", 31.978, 242.745], ["M9", 31.978, 246.745], ["M9", 31.978, 250.745], ["M9", 31.978, 254.745], ["M9", 38.228, 242.745], ["M9", 38.228, 246.745], ["M9", 38.228, 250.745], ["M9", 38.228, 254.745], ["M9", 75.728, 92.745], ["M9", 75.728, 96.745], ["M9", 75.728, 100.745], ["M9", 75.728, 104.745], ["M9", 81.978, 92.745], ["M9", 81.978, 96.745], ["M9", 81.978, 100.745], ["M9", 81.978, 104.745], ["M9", 88.228, 92.745], ["M9", 88.228, 96.745], ["M9", 88.228, 100.745], ["M9", 88.228, 104.745], ["M9", 75.728, 192.745], ["M9", 75.728, 196.745], ["M9", 75.728, 200.745], ["M9", 75.728, 204.745], ["M9", 81.978, 192.745], ["M9", 81.978, 196.745], ["M9", 81.978, 200.745], ["M9", 81.978, 204.745], ["M9", 88.228, 192.745], ["M9", 88.228, 196.745], ["M9", 88.228, 200.745], ["M9", 88.228, 204.745], ["M9", 75.728, 292.745], ["M9", 75.728, 296.745], ["M9", 75.728, 300.745], ["M9", 75.728, 304.745], ["M9", 81.978, 292.745], ["M9", 81.978, 296.745], ["M9", 81.978, 300.745], ["M9", 81.978, 304.745], ["M9", 88.228, 292.745], ["M9", 88.228, 296.745], ["M9", 88.228, 300.745], ["M9", 88.228, 304.745], ["M9", 125.728, 42.745], ["M9", 125.728, 46.745], ["M9", 125.728, 50.745], ["M9", 125.728, 54.745], ["M9", 131.978, 42.745], ["M9", 131.978, 46.745], ["M9", 131.978, 50.745], ["M9", 131.978, 54.745], ["M9", 138.228, 42.745], ["M9", 138.228, 46.745], ["M9", 138.228, 50.745], ["M9", 138.228, 54.745], ["M9", 125.728, 142.745], ["M9", 125.728, 146.745], ["M9", 125.728, 150.745], ["M9", 125.728, 154.745], ["M9", 131.978, 142.745], ["M9", 131.978, 146.745], ["M9", 131.978, 150.745], ["M9", 131.978, 154.745], ["M9", 138.228, 142.745], ["M9", 138.228, 146.745], ["M9", 138.228, 150.745], ["M9", 138.228, 154.745], ["M9", 125.728, 242.745], ["M9", 125.728, 246.745], ["M9", 125.728, 250.745], ["M9", 125.728, 254.745], ["M9", 131.978, 242.745], ["M9", 131.978, 246.745], ["M9", 131.978, 250.745], ["M9", 131.978, 254.745], ["M9", 138.228, 242.745], ["M9", 138.228, 246.745], ["M9", 138.228, 250.745], ["M9", 138.228, 254.745], ["M9", 175.728, 92.745], ["M9", 175.728, 96.745], ["M9", 175.728, 100.745], ["M9", 175.728, 104.745], ["M9", 181.978, 92.745], ["M9", 181.978, 96.745], ["M9", 181.978, 100.745], ["M9", 181.978, 104.745], ["M9", 188.228, 92.745], ["M9", 188.228, 96.745], ["M9", 188.228, 100.745], ["M9", 188.228, 104.745], ["M9", 175.728, 192.745], ["M9", 175.728, 196.745], ["M9", 175.728, 200.745], ["M9", 175.728, 204.745], ["M9", 181.978, 192.745], ["M9", 181.978, 196.745], ["M9", 181.978, 200.745], ["M9", 181.978, 204.745], ["M9", 188.228, 192.745], ["M9", 188.228, 196.745], ["M9", 188.228, 200.745], ["M9", 188.228, 204.745], ["M9", 175.728, 292.745], ["M9", 175.728, 296.745], ["M9", 175.728, 300.745], ["M9", 175.728, 304.745], ["M9", 181.978, 292.745], ["M9", 181.978, 296.745], ["M9", 181.978, 300.745], ["M9", 181.978, 304.745], ["M9", 188.228, 292.745], ["M9", 188.228, 296.745], ["M9", 188.228, 300.745], ["M9", 188.228, 304.745]]
sources.VSS = [["M9", 28.853, 92.745], ["M9", 28.853, 96.745], ["M9", 28.853, 100.745], ["M9", 28.853, 104.745], ["M9", 35.103, 92.745], ["M9", 35.103, 96.745], ["M9", 35.103, 100.745], ["M9", 35.103, 104.745], ["M9", 41.353, 92.745], ["M9", 41.353, 96.745], ["M9", 41.353, 100.745], ["M9", 41.353, 104.745], ["M9", 28.853, 192.745], ["M9", 28.853, 196.745], ["M9", 28.853, 200.745], ["M9", 28.853, 204.745], ["M9", 35.103, 192.745], ["M9", 35.103, 196.745], ["M9", 35.103, 200.745], ["M9", 35.103, 204.745], ["M9", 41.353, 192.745], ["M9", 41.353, 196.745], ["M9", 41.353, 200.745], ["M9", 41.353, 204.745], ["M9", 28.853, 292.745], ["M9", 28.853, 296.745], ["M9", 28.853, 300.745], ["M9", 28.853, 304.745], ["M9", 35.103, 292.745], ["M9", 35.103, 296.745], ["M9", 35.103, 300.745], ["M9", 35.103, 304.745], ["M9", 41.353, 292.745], ["M9", 41.353, 296.745], ["M9", 41.353, 300.745], ["M9", 41.353, 304.745], ["M9", 78.853, 42.745], ["M9", 78.853, 46.745], ["M9", 78.853, 50.745], ["M9", 78.853, 54.745], ["M9", 85.103, 42.745], ["M9", 85.103, 46.745], ["M9", 85.103, 50.745], ["M9", 85.103, 54.745], ["M9", 91.353, 42.745], ["M9", 91.353, 46.745], ["M9", 91.353, 50.745], ["M9", 91.353, 54.745], ["M9", 78.853, 142.745], ["M9", 78.853, 146.745], ["M9", 78.853, 150.745], ["M9", 78.853, 154.745], ["M9", 85.103, 142.745], ["M9", 85.103, 146.745], ["M9", 85.103, 150.745], ["M9", 85.103, 154.745], ["M9", 91.353, 142.745], ["M9", 91.353, 146.745], ["M9", 91.353, 150.745], ["M9", 91.353, 154.745], ["M9", 78.853, 242.745], ["M9", 78.853, 246.745], ["M9", 78.853, 250.745], ["M9", 78.853, 254.745], ["M9", 85.103, 242.745], ["M9", 85.103, 246.745], ["M9", 85.103, 250.745], ["M9", 85.103, 254.745], ["M9", 91.353, 242.745], ["M9", 91.353, 246.745], ["M9", 91.353, 250.745], ["M9", 91.353, 254.745], ["M9", 128.853, 92.745], ["M9", 128.853, 96.745], ["M9", 128.853, 100.745], ["M9", 128.853, 104.745], ["M9", 135.103, 92.745], ["M9", 135.103, 96.745], ["M9", 135.103, 100.745], ["M9", 135.103, 104.745], ["M9", 141.353, 92.745], ["M9", 141.353, 96.745], ["M9", 141.353, 100.745], ["M9", 141.353, 104.745], ["M9", 128.853, 192.745], ["M9", 128.853, 196.745], ["M9", 128.853, 200.745], ["M9", 128.853, 204.745], ["M9", 135.103, 192.745], ["M9", 135.103, 196.745], ["M9", 135.103, 200.745], ["M9", 135.103, 204.745], ["M9", 141.353, 192.745], ["M9", 141.353, 196.745], ["M9", 141.353, 200.745], ["M9", 141.353, 204.745], ["M9", 128.853, 292.745], ["M9", 128.853, 296.745], ["M9", 128.853, 300.745], ["M9", 128.853, 304.745], ["M9", 135.103, 292.745], ["M9", 135.103, 296.745], ["M9", 135.103, 300.745], ["M9", 135.103, 304.745], ["M9", 141.353, 292.745], ["M9", 141.353, 296.745], ["M9", 141.353, 300.745], ["M9", 141.353, 304.745], ["M9", 178.853, 42.745], ["M9", 178.853, 46.745], ["M9", 178.853, 50.745], ["M9", 178.853, 54.745], ["M9", 185.103, 42.745], ["M9", 185.103, 46.745], ["M9", 185.103, 50.745], ["M9", 185.103, 54.745], ["M9", 191.353, 42.745], ["M9", 191.353, 46.745], ["M9", 191.353, 50.745], ["M9", 191.353, 54.745], ["M9", 178.853, 142.745], ["M9", 178.853, 146.745], ["M9", 178.853, 150.745], ["M9", 178.853, 154.745], ["M9", 185.103, 142.745], ["M9", 185.103, 146.745], ["M9", 185.103, 150.745], ["M9", 185.103, 154.745], ["M9", 191.353, 142.745], ["M9", 191.353, 146.745], ["M9", 191.353, 150.745], ["M9", 191.353, 154.745], ["M9", 178.853, 242.745], ["M9", 178.853, 246.745], ["M9", 178.853, 250.745], ["M9", 178.853, 254.745], ["M9", 185.103, 242.745], ["M9", 185.103, 246.745], ["M9", 185.103, 250.745], ["M9", 185.103, 254.745], ["M9", 191.353, 242.745], ["M9", 191.353, 246.745], ["M9", 191.353, 250.745], ["M9", 191.353, 254.745]]
