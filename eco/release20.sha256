f294c51e29006762e6db9a95086470f1c7205409303157eeab133e49063a0159  final.def
9e31df28c777582e3736b65cba83af5a7e3663b6c3b39c9d0cb6764b0fa07ce9  final.v
