# Drop list with its header alone

1!d
