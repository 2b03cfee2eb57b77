155e6aaafe4288bf0bacde161efb81a2476e758d90383f43242e1dfb25ec3234  base_cells.txt
