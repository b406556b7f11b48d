28175d8556f4c4aadd220113696b41057d15c359022be591a1b85e41e4a179d4  6_final.odb
