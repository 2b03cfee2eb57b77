# Generated: sha256sum of the instance list that scripts/base_cells.tcl writes from release 1.2's vlt_eco final database
# (fifth release run, commit ad64e80, 131,771 instances). make meco checks its rebuilt base against it.
155e6aaafe4288bf0bacde161efb81a2476e758d90383f43242e1dfb25ec3234  base_cells.txt
