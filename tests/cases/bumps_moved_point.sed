# Move the first VDD feed point to y = 1 um
/^sources\.VDD = \[/{
n
s/, [0-9.]*\],$/, 1.000],/
}
