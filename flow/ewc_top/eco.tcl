# Toubkal-EWC top ECO

# No ECO has been made on the top yet.
