/^    - VSS /,/;$/{
/ TopMetal1 /d
}
