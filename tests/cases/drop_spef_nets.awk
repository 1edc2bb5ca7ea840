# Parasitics with every tenth net left out

/^\*D_NET/ { nets++; dropping = (nets % 10 == 0) }
!dropping { print }
/^\*END/ { dropping = 0 }
