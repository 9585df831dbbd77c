# Ainslie-L2 macro power, idle

[power]
macro_mw = { fakeram_256x128 = 0.05, fakeregfile_128x64 = 0.05, fakeregfile_64x64 = 0.05 }
