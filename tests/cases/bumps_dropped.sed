# Drop the first VDD feed point
0,/^  \["M9", /{/^  \["M9", /d}
