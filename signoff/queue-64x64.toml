# Release 2.1's track queue, with the project's own simulation model: the kit's register-file models have
# other ports than their LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
