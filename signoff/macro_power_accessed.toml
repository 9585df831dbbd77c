# Ainslie-L2 macro power, accessed every cycle

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.0, fakeregfile_64x64 = 1.0 }
