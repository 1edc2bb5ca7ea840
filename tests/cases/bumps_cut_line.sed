# Cut the tenth VSS feed point short
/^sources\.VSS = \[/,/^\]/{
/^sources/!{
x
s/^/./
/^\.\{10\}$/{
x
s/, [0-9.]*\],$//
b
}
x
}
}
