# Slice ECO

# No ECO has been made on the slice yet.
