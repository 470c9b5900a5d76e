# Written by scripts/feed_points.py: python3 scripts/feed_points.py --def build/place/13_eco.def --out signoff/feed_points.toml

[power]
sources.VDD = [
    ["M9", 8.280, 25.000],
    ["M9", 8.280, 75.000],
    ["M9", 8.280, 125.000],
    ["M9", 19.080, 25.000],
    ["M9", 19.080, 75.000],
    ["M9", 19.080, 125.000],
    ["M9", 29.880, 25.000],
    ["M9", 29.880, 75.000],
    ["M9", 29.880, 125.000],
    ["M9", 40.680, 25.000],
    ["M9", 40.680, 75.000],
    ["M9", 40.680, 125.000],
    ["M9", 51.480, 25.000],
    ["M9", 51.480, 75.000],
    ["M9", 51.480, 125.000],
    ["M9", 62.280, 25.000],
    ["M9", 62.280, 75.000],
    ["M9", 62.280, 125.000],
    ["M9", 73.080, 25.000],
    ["M9", 73.080, 75.000],
    ["M9", 73.080, 125.000],
    ["M9", 83.880, 25.000],
    ["M9", 83.880, 75.000],
    ["M9", 83.880, 125.000],
    ["M9", 94.680, 25.000],
    ["M9", 94.680, 75.000],
    ["M9", 94.680, 125.000],
    ["M9", 105.480, 25.000],
    ["M9", 105.480, 75.000],
    ["M9", 116.280, 25.000],
    ["M9", 116.280, 75.000],
    ["M9", 127.080, 25.000],
    ["M9", 127.080, 75.000],
    ["M9", 137.880, 25.000],
    ["M9", 137.880, 75.000],
    ["M9", 148.680, 25.000],
    ["M9", 148.680, 75.000],
    ["M9", 159.480, 25.000],
    ["M9", 159.480, 75.000],
]
sources.VSS = [
    ["M9", 5.080, 50.000],
    ["M9", 5.080, 100.000],
    ["M9", 5.080, 150.000],
    ["M9", 15.880, 50.000],
    ["M9", 15.880, 100.000],
    ["M9", 15.880, 150.000],
    ["M9", 26.680, 50.000],
    ["M9", 26.680, 100.000],
    ["M9", 26.680, 150.000],
    ["M9", 37.480, 50.000],
    ["M9", 37.480, 100.000],
    ["M9", 37.480, 150.000],
    ["M9", 48.280, 50.000],
    ["M9", 48.280, 100.000],
    ["M9", 48.280, 150.000],
    ["M9", 59.080, 50.000],
    ["M9", 59.080, 100.000],
    ["M9", 59.080, 150.000],
    ["M9", 69.880, 50.000],
    ["M9", 69.880, 100.000],
    ["M9", 69.880, 150.000],
    ["M9", 80.680, 50.000],
    ["M9", 80.680, 100.000],
    ["M9", 80.680, 150.000],
    ["M9", 91.480, 50.000],
    ["M9", 91.480, 100.000],
    ["M9", 91.480, 150.000],
    ["M9", 102.280, 50.000],
    ["M9", 113.080, 50.000],
    ["M9", 123.880, 50.000],
    ["M9", 134.680, 50.000],
    ["M9", 145.480, 50.000],
    ["M9", 156.280, 50.000],
]
