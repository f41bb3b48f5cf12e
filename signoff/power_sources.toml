# Bump feed points on M9, written by the power grid step for a die of 216.594 x 346.410 um
[power]
sources.VDD = [["M9", 25.484, 42.205], ["M9", 25.484, 46.205], ["M9", 25.484, 50.205], ["M9", 25.484, 54.205], ["M9", 31.734, 42.205], ["M9", 31.734, 46.205], ["M9", 31.734, 50.205], ["M9", 31.734, 54.205], ["M9", 37.984, 42.205], ["M9", 37.984, 46.205], ["M9", 37.984, 50.205], ["M9", 37.984, 54.205], ["M9", 25.484, 142.205], ["M9", 25.484, 146.205], ["M9", 25.484, 150.205], ["M9", 25.484, 154.205], ["M9", 31.734, 142.205], ["M9", 31.734, 146.205], ["M9", 31.734, 150.205], ["M9", 31.734, 154.205], ["M9", 37.984, 142.205], ["M9", 37.984, 146.205], ["M9", 37.984, 150.205], ["M9", 37.984, 154.205], ["M9", 25.484, 242.205], ["M9", 25.484, 246.205], ["M9", 25.484, 250.205], ["M9", 25.484, 254.205], ["M9", 31.734, 242.205], ["M9", 31.734, 246.205], ["M9", 31.734, 250.205], ["M9", 31.734, 254.205], ["M9", 37.984, 242.205], ["M9", 37.984, 246.205], ["M9", 37.984, 250.205], ["M9", 37.984, 254.205], ["M9", 75.484, 92.205], ["M9", 75.484, 96.205], ["M9", 75.484, 100.205], ["M9", 75.484, 104.205], ["M9", 81.734, 92.205], ["M9", 81.734, 96.205], ["M9", 81.734, 100.205], ["M9", 81.734, 104.205], ["M9", 87.984, 92.205], ["M9", 87.984, 96.205], ["M9", 87.984, 100.205], ["M9", 87.984, 104.205], ["M9", 75.484, 192.205], ["M9", 75.484, 196.205], ["M9", 75.484, 200.205], ["M9", 75.484, 204.205], ["M9", 81.734, 192.205], ["M9", 81.734, 196.205], ["M9", 81.734, 200.205], ["M9", 81.734, 204.205], ["M9", 87.984, 192.205], ["M9", 87.984, 196.205], ["M9", 87.984, 200.205], ["M9", 87.984, 204.205], ["M9", 75.484, 292.205], ["M9", 75.484, 296.205], ["M9", 75.484, 300.205], ["M9", 75.484, 304.205], ["M9", 81.734, 292.205], ["M9", 81.734, 296.205], ["M9", 81.734, 300.205], ["M9", 81.734, 304.205], ["M9", 87.984, 292.205], ["M9", 87.984, 296.205], ["M9", 87.984, 300.205], ["M9", 87.984, 304.205], ["M9", 125.484, 42.205], ["M9", 125.484, 46.205], ["M9", 125.484, 50.205], ["M9", 125.484, 54.205], ["M9", 131.734, 42.205], ["M9", 131.734, 46.205], ["M9", 131.734, 50.205], ["M9", 131.734, 54.205], ["M9", 137.984, 42.205], ["M9", 137.984, 46.205], ["M9", 137.984, 50.205], ["M9", 137.984, 54.205], ["M9", 125.484, 142.205], ["M9", 125.484, 146.205], ["M9", 125.484, 150.205], ["M9", 125.484, 154.205], ["M9", 131.734, 142.205], ["M9", 131.734, 146.205], ["M9", 131.734, 150.205], ["M9", 131.734, 154.205], ["M9", 137.984, 142.205], ["M9", 137.984, 146.205], ["M9", 137.984, 150.205], ["M9", 137.984, 154.205], ["M9", 125.484, 242.205], ["M9", 125.484, 246.205], ["M9", 125.484, 250.205], ["M9", 125.484, 254.205], ["M9", 131.734, 242.205], ["M9", 131.734, 246.205], ["M9", 131.734, 250.205], ["M9", 131.734, 254.205], ["M9", 137.984, 242.205], ["M9", 137.984, 246.205], ["M9", 137.984, 250.205], ["M9", 137.984, 254.205], ["M9", 175.484, 92.205], ["M9", 175.484, 96.205], ["M9", 175.484, 100.205], ["M9", 175.484, 104.205], ["M9", 181.734, 92.205], ["M9", 181.734, 96.205], ["M9", 181.734, 100.205], ["M9", 181.734, 104.205], ["M9", 187.984, 92.205], ["M9", 187.984, 96.205], ["M9", 187.984, 100.205], ["M9", 187.984, 104.205], ["M9", 175.484, 192.205], ["M9", 175.484, 196.205], ["M9", 175.484, 200.205], ["M9", 175.484, 204.205], ["M9", 181.734, 192.205], ["M9", 181.734, 196.205], ["M9", 181.734, 200.205], ["M9", 181.734, 204.205], ["M9", 187.984, 192.205], ["M9", 187.984, 196.205], ["M9", 187.984, 200.205], ["M9", 187.984, 204.205], ["M9", 175.484, 292.205], ["M9", 175.484, 296.205], ["M9", 175.484, 300.205], ["M9", 175.484, 304.205], ["M9", 181.734, 292.205], ["M9", 181.734, 296.205], ["M9", 181.734, 300.205], ["M9", 181.734, 304.205], ["M9", 187.984, 292.205], ["M9", 187.984, 296.205], ["M9", 187.984, 300.205], ["M9", 187.984, 304.205]]
sources.VSS = [["M9", 28.609, 92.205], ["M9", 28.609, 96.205], ["M9", 28.609, 100.205], ["M9", 28.609, 104.205], ["M9", 34.859, 92.205], ["M9", 34.859, 96.205], ["M9", 34.859, 100.205], ["M9", 34.859, 104.205], ["M9", 41.109, 92.205], ["M9", 41.109, 96.205], ["M9", 41.109, 100.205], ["M9", 41.109, 104.205], ["M9", 28.609, 192.205], ["M9", 28.609, 196.205], ["M9", 28.609, 200.205], ["M9", 28.609, 204.205], ["M9", 34.859, 192.205], ["M9", 34.859, 196.205], ["M9", 34.859, 200.205], ["M9", 34.859, 204.205], ["M9", 41.109, 192.205], ["M9", 41.109, 196.205], ["M9", 41.109, 200.205], ["M9", 41.109, 204.205], ["M9", 28.609, 292.205], ["M9", 28.609, 296.205], ["M9", 28.609, 300.205], ["M9", 28.609, 304.205], ["M9", 34.859, 292.205], ["M9", 34.859, 296.205], ["M9", 34.859, 300.205], ["M9", 34.859, 304.205], ["M9", 41.109, 292.205], ["M9", 41.109, 296.205], ["M9", 41.109, 300.205], ["M9", 41.109, 304.205], ["M9", 78.609, 42.205], ["M9", 78.609, 46.205], ["M9", 78.609, 50.205], ["M9", 78.609, 54.205], ["M9", 84.859, 42.205], ["M9", 84.859, 46.205], ["M9", 84.859, 50.205], ["M9", 84.859, 54.205], ["M9", 91.109, 42.205], ["M9", 91.109, 46.205], ["M9", 91.109, 50.205], ["M9", 91.109, 54.205], ["M9", 78.609, 142.205], ["M9", 78.609, 146.205], ["M9", 78.609, 150.205], ["M9", 78.609, 154.205], ["M9", 84.859, 142.205], ["M9", 84.859, 146.205], ["M9", 84.859, 150.205], ["M9", 84.859, 154.205], ["M9", 91.109, 142.205], ["M9", 91.109, 146.205], ["M9", 91.109, 150.205], ["M9", 91.109, 154.205], ["M9", 78.609, 242.205], ["M9", 78.609, 246.205], ["M9", 78.609, 250.205], ["M9", 78.609, 254.205], ["M9", 84.859, 242.205], ["M9", 84.859, 246.205], ["M9", 84.859, 250.205], ["M9", 84.859, 254.205], ["M9", 91.109, 242.205], ["M9", 91.109, 246.205], ["M9", 91.109, 250.205], ["M9", 91.109, 254.205], ["M9", 128.609, 92.205], ["M9", 128.609, 96.205], ["M9", 128.609, 100.205], ["M9", 128.609, 104.205], ["M9", 134.859, 92.205], ["M9", 134.859, 96.205], ["M9", 134.859, 100.205], ["M9", 134.859, 104.205], ["M9", 141.109, 92.205], ["M9", 141.109, 96.205], ["M9", 141.109, 100.205], ["M9", 141.109, 104.205], ["M9", 128.609, 192.205], ["M9", 128.609, 196.205], ["M9", 128.609, 200.205], ["M9", 128.609, 204.205], ["M9", 134.859, 192.205], ["M9", 134.859, 196.205], ["M9", 134.859, 200.205], ["M9", 134.859, 204.205], ["M9", 141.109, 192.205], ["M9", 141.109, 196.205], ["M9", 141.109, 200.205], ["M9", 141.109, 204.205], ["M9", 128.609, 292.205], ["M9", 128.609, 296.205], ["M9", 128.609, 300.205], ["M9", 128.609, 304.205], ["M9", 134.859, 292.205], ["M9", 134.859, 296.205], ["M9", 134.859, 300.205], ["M9", 134.859, 304.205], ["M9", 141.109, 292.205], ["M9", 141.109, 296.205], ["M9", 141.109, 300.205], ["M9", 141.109, 304.205], ["M9", 178.609, 42.205], ["M9", 178.609, 46.205], ["M9", 178.609, 50.205], ["M9", 178.609, 54.205], ["M9", 184.859, 42.205], ["M9", 184.859, 46.205], ["M9", 184.859, 50.205], ["M9", 184.859, 54.205], ["M9", 191.109, 42.205], ["M9", 191.109, 46.205], ["M9", 191.109, 50.205], ["M9", 191.109, 54.205], ["M9", 178.609, 142.205], ["M9", 178.609, 146.205], ["M9", 178.609, 150.205], ["M9", 178.609, 154.205], ["M9", 184.859, 142.205], ["M9", 184.859, 146.205], ["M9", 184.859, 150.205], ["M9", 184.859, 154.205], ["M9", 191.109, 142.205], ["M9", 191.109, 146.205], ["M9", 191.109, 150.205], ["M9", 191.109, 154.205], ["M9", 178.609, 242.205], ["M9", 178.609, 246.205], ["M9", 178.609, 250.205], ["M9", 178.609, 254.205], ["M9", 184.859, 242.205], ["M9", 184.859, 246.205], ["M9", 184.859, 250.205], ["M9", 184.859, 254.205], ["M9", 191.109, 242.205], ["M9", 191.109, 246.205], ["M9", 191.109, 250.205], ["M9", 191.109, 254.205]]
