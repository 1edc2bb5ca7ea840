# Drop list with a line cut short

# Cut the thousandth line after its x location
1000s/,[^,]*,[^,]*$//
