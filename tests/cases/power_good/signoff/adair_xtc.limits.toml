[power.macro_mw]
fakeregfile_64x64 = 3.0
